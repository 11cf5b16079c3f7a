source [file join [file dirname [info script]] open.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[info exists partition_master]} { read_lef $::env(PARTITION_LEF) }
read_def $::env(DEF)

proc fail {message} {
    puts "FAIL cells: $message"
    exit 1
}

# Fill, decap and tap cells are left out, and blocks are counted apart.
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return block }
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || [string match *tap* $name]} { return other }
    return cell
}

# The database keeps the escapes of flattened names, the netlist writes them as escaped identifiers.
proc plain_name {name} {
    string map {\\ {}} $name
}

# CELLS AS PLACED
set cells 0
set others {}
set blocks {}
set placed {}
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    switch [cell_kind $master] {
        block { dict incr blocks [$master getName] }
        other { dict incr others [regsub {_\d+$} [$master getName] {}] }
        cell {
            incr cells
            dict set placed [plain_name [$inst getName]] [$master getName]
            dict set instances [plain_name [$inst getName]] $inst
        }
    }
}
if {$cells == 0} { fail "no standard cell in $::env(DEF)" }
puts "cells as placed: $cells"
dict for {name count} $others { puts "  not counted: $count $name" }
dict for {name count} $blocks { puts "  blocks: $count $name" }

# CELLS IN SYNTHESIS
# The synthesized netlist keeps its modules. Each module's instances are taken once for every
# instance of it, under that instance's name, as the layout's flat names read.
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
if {![file readable $netlist]} { fail "no synthesized netlist $netlist" }
set input [open $netlist]
set text [read $input]
close $input
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

set modules {}
set module ""
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^endmodule\s*(.*)$} $statement -> statement]} { set module "" }
    if {$statement eq ""} continue
    if {[regexp {^module\s+([\w$]+)} $statement -> name]} {
        set module $name
        dict set modules $module {}
        continue
    }
    if {$module eq ""} { fail "$netlist: statement outside a module: [string range $statement 0 60]" }
    if {[regexp {^(input|output|inout|wire|reg|assign|supply0|supply1|tri)\M} $statement]} continue
    if {![regexp {^([\w$]+)\s+(\\\S+|[\w$]+)\s*\(} $statement -> master name]} {
        fail "$netlist: unparsed statement in $module: [string range $statement 0 60]"
    }
    dict lappend modules $module [list $master [string trimleft $name \\]]
}
if {![dict exists $modules $level]} { fail "$netlist has no module $level" }

set synthesized {}
set synthesized_blocks {}
proc flatten {module prefix} {
    foreach instance [dict get $::modules $module] {
        lassign $instance master name
        if {[dict exists $::modules $master]} {
            flatten $master $prefix$name/
            continue
        }
        set library_master [[ord::get_db] findMaster $master]
        if {$library_master eq "NULL"} { fail "$::netlist: $prefix$name is a $master, which no library holds" }
        switch [cell_kind $library_master] {
            block { dict incr ::synthesized_blocks $master }
            cell {
                if {[dict exists $::synthesized $prefix$name]} { fail "$::netlist: $prefix$name stands twice" }
                dict set ::synthesized $prefix$name $master
            }
        }
    }
}
flatten $level ""
set synthesized_cells [dict size $synthesized]
if {$synthesized_cells == 0} { fail "no standard cell in $netlist" }
puts "cells in synthesis: $synthesized_cells"
dict for {name count} $synthesized_blocks { puts "  blocks: $count $name" }
foreach name [lsort -unique [concat [dict keys $blocks] [dict keys $synthesized_blocks]]] {
    set before [expr {[dict exists $synthesized_blocks $name] ? [dict get $synthesized_blocks $name] : 0}]
    set after [expr {[dict exists $blocks $name] ? [dict get $blocks $name] : 0}]
    if {$before != $after} { fail "$before $name in synthesis, $after in $::env(DEF)" }
}

# GROWTH BY CLASS
# Every cell that the layout holds and the netlist lacks is classed by the name that the flow or
# the router gave it and by its master, which sizing may have changed within the class. A name
# under a module path is matched by its last part.
set buffers {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set root_delays [expr {[info exists main_clock_target] ? [list ${main_clock}_delay*] : {}}]
set balance_delays [lmap port $balanced_clocks { string cat $port _delay* }]
set classes [list \
    fanout       "fanout buffers"                      {fanout*}                              $buffers \
    branch       "partition branch buffers"            {partition_branch_buffer_*}            $buffers \
    slew         "slew and load buffers"               {load_slew*}                           $buffers \
    capacitance  "capacitance buffers"                 {max_cap*}                             $buffers \
    length       "wire length buffers"                 {max_length*}                          $buffers \
    rebuffer     "setup rebuffering"                   {rebuffer*}                            $buffers \
    input        "input port buffers"                  {input*}                               $buffers \
    output       "output port buffers"                 {output*}                              $buffers \
    scan_out     "scan-out buffers"                    {scan_out_buffer_*}                    $buffers \
    clock        "clock tree buffers and inverters"    {clkbuf_* clkload*}                    $buffers \
    root         "root delay cells"                    $root_delays                           $buffers \
    balance      "clock balance cells"                 $balance_delays                        $buffers \
    entry        "partition clock entry cells"         {*_clock_entry* *_clock_lead*}         $buffers \
    lift         "result stream lift cells"            {result_clock_lift*}                   $buffers \
    top_lift     "top sink lift cells"                 {top_clock_lift*}                      $buffers \
    trim         "clock branch trim cells"             {clock_trim*}                          $buffers \
    gate_copy    "clock gate copies for a set"         {*_set[0-9]}                           {sg13g2_slgcp*} \
    hold         "hold buffers"                        {hold*}                                $buffers \
    stage        "one-drive stage buffers"             {eco_stage*}                           $buffers \
    lockup       "lockup latches"                      {scan_lockup_*}                        [list $lockup_latch] \
    lockup_tie   "lockup latch ties"                   {scan_lockup_*_tie}                    {sg13g2_tie*} \
    tie          "tie cells"                           {*}                                    {sg13g2_tie*} \
    antenna      "antenna diodes, router repair"       {ANTENNA*}                             [list $antenna_diode] \
    eco_diode    "antenna diodes at flagged pins"      {eco_diode_*}                          [list $antenna_diode] \
]

proc class_of {name master} {
    set leaf [lindex [split $name /] end]
    foreach {class label names masters} $::classes {
        set named 0
        foreach pattern $names { if {[string match $pattern $leaf]} { set named 1 } }
        if {!$named} continue
        foreach pattern $masters { if {[string match $pattern $master]} { return $class } }
    }
    return ""
}

set counts {}
set nested {}
foreach {class label names masters} $classes {
    dict set counts $class 0
    dict set nested $class 0
}
set unclassed {}
set other 0
set added {}
dict for {name master} $placed {
    if {[dict exists $synthesized $name]} continue
    set class [class_of $name $master]
    if {$class eq ""} {
        lappend unclassed "$name ($master)"
        incr other
        continue
    }
    dict set added $name $class
    dict incr counts $class
    if {[string first / $name] >= 0} { dict incr nested $class }
}

# Repair takes out buffers of the netlist, and scan insertion the ties and buffers that held
# scan_out and the clock gates' test inputs low. Any other cell of the netlist must still stand.
set removed 0
dict for {name master} $synthesized {
    if {[dict exists $placed $name]} continue
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_tie* $master]} {
        incr removed
    } else {
        lappend unclassed "$name ($master, taken out)"
        incr other -1
    }
}

# A swap keeps the flop's name, so it adds no cell.
set swapped 0
dict for {name master} $synthesized {
    if {![dict exists $placed $name]} continue
    if {[string match sg13g2_dfrbp* $master] && [string match sg13g2_sdfrbp* [dict get $placed $name]]} { incr swapped }
}

set growth [expr {$cells - $synthesized_cells}]
puts "growth by class: $growth (count, and how many of them are named under a module path)"
set total 0
foreach {class label names masters} $classes {
    set count [dict get $counts $class]
    puts [format "  %-36s %6d %6d" $label $count [dict get $nested $class]]
    incr total $count
}
puts [format "  %-36s %6d" "synthesis buffers and ties taken out" [expr {-$removed}]]
puts [format "  %-36s %6d" "other" $other]
puts [format "  %-36s %6d   swapped in place, not added cells" "scan flops" $swapped]
incr total [expr {$other - $removed}]

# SOURCES AND ENDS
# A repair tree is followed up to the net that synthesis gave it, and a chain of hold buffers down
# to the cell that it delays. Names are grouped over bus bits and copies, gates by their module.
set traced {fanout branch slew capacitance length rebuffer input hold}
proc traced {inst} {
    set name [plain_name [$inst getName]]
    expr {[dict exists $::added $name] && [dict get $::added $name] in $::traced}
}

proc group_name {name master} {
    set name [regsub {\$.*$} [plain_name $name] {}]
    regsub -all {\[\d+\]} $name {[*]} name
    regsub -all {(u_[a-z_]+)\d+/} $name {\1*/} name
    if {[string match *dfrbp* $master] || [string match *dllrq* $master] || $master eq "port"} { return $name }
    if {[string match sg13g2_tie* $master]} { return "tie cells" }
    set split [string last / $name]
    if {$split < 0} { return "gates" }
    return "gates in [string range $name 0 [expr {$split - 1}]]"
}

proc tree_source {inst} {
    for {set step 0} {$step < 1000} {incr step} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "open input" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach term [$net getBTerms] { return "port [group_name [$term getName] port]" }
            return "undriven"
        }
        set inst [$driver getInst]
        if {![traced $inst]} { return [group_name [$inst getName] [[$inst getMaster] getName]] }
    }
    return "loop"
}

proc chain_end {inst} {
    for {set step 0} {$step < 1000} {incr step} {
        set net ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
        if {$net eq "" || $net eq "NULL"} { return "open output" }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[traced $load]} {
                set next $load
                continue
            }
            set master [$load getMaster]
            if {[$master isBlock]} { return [group_name "[$load getName]/[[$iterm getMTerm] getName]" port] }
            return [group_name [$load getName] [$master getName]]
        }
        foreach term [$net getBTerms] { return "port [group_name [$term getName] port]" }
        if {$next eq ""} { return "no load" }
        set inst $next
    }
    return "loop"
}

set groups {}
dict for {name class} $added {
    if {$class ni $traced || $class eq "input"} continue
    set inst [dict get $instances $name]
    set group [expr {$class eq "hold" ? [chain_end $inst] : [tree_source $inst]}]
    set count [expr {[dict exists $groups $class $group] ? [dict get $groups $class $group] : 0}]
    dict set groups $class $group [incr count]
}
puts "sources of the repair buffers, and the cells that the hold buffers delay, largest four:"
foreach {class label names masters} $classes {
    if {![dict exists $groups $class]} continue
    set largest [lrange [lsort -stride 2 -index 1 -integer -decreasing [dict get $groups $class]] 0 7]
    puts "  [format %-36s $label] [join [lmap {group count} $largest { string cat $group " " $count }] {, }]"
}

if {[llength $unclassed]} {
    foreach cell [lrange $unclassed 0 9] { puts "  unclassed: $cell" }
    fail "cells that fit no class, [llength $unclassed] in all"
}
if {$total != $growth} { fail "the classes add up to $total, the layout holds $growth cells more than synthesis" }
puts "pass cells: the classes add up to the growth of $growth cells"
