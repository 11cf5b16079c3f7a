// UPSET RECORD
// Included inside a bench, which provides core_clk.
localparam int SETTLE_CYCLES = 3;             // cycles between upsets, for upsets passed on to the partitions
localparam int BITS_PER_COPY = 4;
localparam int REPORTED_FAILURES = 20;

string group_order [$];
int group_upsets [string];
int group_failures [string];
int total_failures = 0;
int setup_failures = 0;

// Bit 0, the top bit and two between them, moved by the copy's number.
function automatic int upset_bit(input int step, input int copy, input int width);
  return (step * (width - 1) / (BITS_PER_COPY - 1) + copy) % width;
endfunction

function automatic void record_upset(input string group, input bit failed, input string detail);
  if (!group_upsets.exists(group)) begin
    group_order.push_back(group);
    group_upsets[group] = 0;
    group_failures[group] = 0;
  end
  group_upsets[group]++;
  if (failed) begin
    group_failures[group]++;
    report_failure(group, detail);
  end
endfunction

// A step of the bench that did not reach the state that the upsets need
function automatic void record_setup(input string step, input string detail);
  setup_failures++;
  report_failure(step, detail);
endfunction

function automatic void report_failure(input string name, input string detail);
  total_failures++;
  if (total_failures <= REPORTED_FAILURES)
    $display("ERROR %s %s at %0.1f ns", name, detail, $realtime);
endfunction

// One line a group, then the verdict of the bench.
task automatic report_groups(input string level);
  int groups_failed = 0;
  foreach (group_order[index]) begin
    string group = group_order[index];
    if (group_failures[group] == 0) begin
      $display("GATED SCRUB pass %s: %0d upsets as specified", group, group_upsets[group]);
    end else begin
      $display("GATED SCRUB FAIL %s: %0d of %0d upsets not as specified", group, group_failures[group], group_upsets[group]);
      groups_failed++;
    end
  end
  if (setup_failures != 0)
    $display("GATED SCRUB FAIL setup: %0d steps of the bench failed", setup_failures);
  if (group_order.size() == 0 || total_failures != 0) begin
    $display("GATED SCRUB FAIL %s: %0d of %0d groups fail", level, groups_failed,
             group_order.size());
    $fatal(1, "%0d failures", total_failures);
  end else begin
    $display("GATED SCRUB PASS %s: %0d groups pass", level, group_order.size());
  end
endtask

// DEPOSIT
// A release leaves the forced value in the register until its next load, which makes force and
// release a deposit. Verilator restores the earlier value at the release, so there the bench writes
// the register itself.
`ifdef VERILATOR
`define GATED_SCRUB_DEPOSIT(TARGET, VALUE) \
  begin \
    TARGET = VALUE; \
    #0.5; \
  end
`else
`define GATED_SCRUB_DEPOSIT(TARGET, VALUE) \
  begin \
    force TARGET = VALUE; \
    #0.5; \
    release TARGET; \
  end
`endif

// ONE UPSET
// TASK(group, copy, bit, holds) inverts one bit of one copy just after a falling edge of core_clk
// and compares the three copies at the falling edge after the next rising one. Where the group
// holds, each copy must also keep the value that it had before.
`define GATED_SCRUB_GROUP(TASK, WIDTH, COPY0, COPY1, COPY2) \
  logic [WIDTH-1:0] TASK``_value; \
  task automatic TASK(input string group, input int copy, input int bit_index, input bit holds); \
    logic [WIDTH-1:0] old_value [3]; \
    logic [WIDTH-1:0] new_value [3]; \
    logic [WIDTH-1:0] taken; \
    string detail; \
    @(negedge core_clk); \
    old_value[0] = COPY0; \
    old_value[1] = COPY1; \
    old_value[2] = COPY2; \
    TASK``_value = old_value[copy]; \
    TASK``_value[bit_index] = ~TASK``_value[bit_index]; \
    case (copy) \
      0: `GATED_SCRUB_DEPOSIT(COPY0, TASK``_value) \
      1: `GATED_SCRUB_DEPOSIT(COPY1, TASK``_value) \
      default: `GATED_SCRUB_DEPOSIT(COPY2, TASK``_value) \
    endcase \
    taken = (copy == 0) ? COPY0 : (copy == 1) ? COPY1 : COPY2; \
    @(negedge core_clk); \
    new_value[0] = COPY0; \
    new_value[1] = COPY1; \
    new_value[2] = COPY2; \
    detail = $sformatf("copy %0d bit %0d: before %h %h %h, upset %h, after %h %h %h", copy, bit_index, \
                       old_value[0], old_value[1], old_value[2], taken, new_value[0], new_value[1], new_value[2]); \
    record_upset(group, \
                 (old_value[0] !== old_value[1]) || (old_value[0] !== old_value[2]) || $isunknown(old_value[0]) \
                 || (taken !== TASK``_value) \
                 || (new_value[0] !== new_value[1]) || (new_value[0] !== new_value[2]) \
                 || (holds && (new_value[0] !== old_value[(copy + 1) % 3])), \
                 detail); \
  endtask

// Every copy at several bits.
`define GATED_SCRUB_SWEEP(TASK, WIDTH, GROUP, HOLDS) \
  for (int copy = 0; copy < 3; copy++) begin \
    for (int step = 0; step < BITS_PER_COPY; step++) begin \
      TASK(GROUP, copy, upset_bit(step, copy, WIDTH), HOLDS); \
      repeat (SETTLE_CYCLES - 1) @(negedge core_clk); \
    end \
  end
