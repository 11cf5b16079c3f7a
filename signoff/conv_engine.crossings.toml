# NETLIST STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Scan lockup latches (sg13g2_dllrq_1 with RESET_B tied high) where a top chain leaves one clock domain for another. Each is clocked by the domain that it leaves and is closed while that clock is high, so the first flop of the next domain still takes the old bit when its own clock arrives late."

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "The register port ignores hburst and hprot and takes a burst as single transfers (Convolution engine: interface, Register port)."

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "Only haddr[11:2] selects a register and the upper address bits are ignored (Convolution engine: interface, Register port). haddr[1:0] is read for the alignment check."

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ, and a burst is taken as single transfers (Convolution engine: interface, Register port). IDLE and BUSY are both recognized by htrans[1] being 0."

# PIXEL TO CORE

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.write_gray_q"]
stages = 4
reason = "Gray-coded write pointer of the pixel FIFO, taken from a register so that one bit changes per push, through four stages into the core domain. A camera reset clears the pointer at once, and the two stages more than the camera reset's own synchronizer make the core see that reset no later than any pointer that the clear garbles (Convolution engine: design specification, Pixel FIFO and its resets)."

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.read_gray_q"]
reason = "Gray-coded read pointer of the pixel FIFO, taken from a register so that one bit changes per pop, through a two-flop synchronizer into the pixel domain. The camera reset clears it in one step at a core clock edge, within 40 ns of the reset, while the write side and its synchronizer are still held in reset."

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.entry_q"]
reason = "An entry is written at the pixel clock edge that advances the write pointer, and the line writer uses it only once the synchronized write pointer shows it, at least four core cycles later. The write side reuses the entry only after the synchronized read pointer has passed it. Entries have no reset and their write enables come straight from registers, so no reset changes an entry that the core may read."

# FABRIC AND CORE HANDSHAKE

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_port.request", "u_register_handshake.acknowledge"]
reason = "Four-phase request and acknowledge handshake. Each level comes from a register and crosses through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.request_write", "u_ahb_port.request_address", "u_ahb_port.request_wdata"]
reason = "The access fields are loaded no later than the edge that raises the request and stay unchanged until the transfer has ended. They have no reset, so hresetn leaves them in place while the core side may still take a request that it has already seen. The core side captures them once, when it first sees the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_register_handshake.acknowledge_error", "u_register_handshake.acknowledge_rdata"]
reason = "The response fields are loaded at the edge that raises the acknowledge, and only the next response, which needs a new request, changes them. They have no reset, so a core reset leaves them in place. The fabric side takes them when it first sees the synchronized acknowledge."

# INTERRUPT AND CORE STATE

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.irq_core"]
reason = "Level interrupt from a core register through a two-flop synchronizer into the fabric domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_alive_q"]
reason = "Level from a core register that shows the core out of reset, through a two-flop synchronizer into the fabric domain."

# RESETS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cam_rst_n"]
modes = ["func"]
gated_by = ["u_reg_file.g_set[*].top_valid_q", "u_reg_file.g_set[*].top_target_q"]
reason = "The core reset pin asserts asynchronously in the core and pixel domains and is released through a reset synchronizer in each. The camera reset pin does the same in the pixel domain only, and reaches the core as a level through a two-flop synchronizer, on which the core side of the pixel FIFO and the line writer act at a clock edge. Reset injection forces one core reset synchronizer low for one cycle from core registers of the same domain, through a gate between its two stages."
