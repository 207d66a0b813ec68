# Approved cell list

lassign $argv liberty out_dir
file mkdir $out_dir

# Split the library into cells, each with its attributes, pins and group kinds
proc read_cells {path} {
    set handle [open $path]
    set cells {}
    set cell ""
    set pin ""
    set depth 0
    set pin_depth 0
    while {[gets $handle line] >= 0} {
        set text [string trim $line]
        if {$depth == 1 && [regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)} $text -> cell]} {
            dict set cells $cell {area 0 kinds {} pins {}}
        } elseif {$cell ne "" && [regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $text -> pin]} {
            set pin_depth $depth
            dict set cells $cell pins $pin {direction "" function "" three_state 0}
        } elseif {$cell ne ""} {
            if {[regexp {^(ff|latch|statetable)\s*\(} $text -> kind]} {
                dict lappend cells $cell kinds $kind
            }
            if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $text -> key value]} {
                switch -- $key {
                    area { dict set cells $cell area $value }
                    clock_gating_integrated_cell -
                    is_decap_cell -
                    is_filler_cell { dict lappend cells $cell kinds $key }
                    driver_type {
                        if {$value eq "bus_hold"} { dict lappend cells $cell kinds bus_hold }
                    }
                    direction -
                    function {
                        if {$pin ne ""} { dict set cells $cell pins $pin $key $value }
                    }
                    three_state {
                        if {$pin ne ""} { dict set cells $cell pins $pin three_state 1 }
                    }
                }
            }
        }
        incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
        if {$pin ne "" && $depth <= $pin_depth} { set pin "" }
        if {$depth <= 1} { set cell "" }
    }
    close $handle
    return $cells
}

# Describe a combinational function as its inputs and top-level product terms
proc terms {function} {
    set inverted [regexp {^!\((.*)\)$} $function -> body]
    if {!$inverted} { set body $function }
    set flat [string map {( "" ) ""} $body]
    set sizes {}
    foreach product [split $flat +] {
        lappend sizes [llength [split $product *]]
    }
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $flat]]
    return [list $inverted [llength $inputs] [lsort -integer $sizes]]
}

# Give the reason a cell is refused, or an empty string
proc refusal {name cell} {
    set kinds [dict get $cell kinds]
    if {"is_decap_cell" in $kinds} { return "decap cell, fill uses the fill cells only" }
    if {"bus_hold" in $kinds} { return "bus keeper" }
    if {"latch" in $kinds && "clock_gating_integrated_cell" ni $kinds} { return "latch" }
    set outputs {}
    dict for {pin attributes} [dict get $cell pins] {
        if {[dict get $attributes three_state]} { return "tri-state driver" }
        if {[dict get $attributes direction] eq "output" && [dict get $attributes function] ne ""} {
            lappend outputs [dict get $attributes function]
        }
    }
    if {[llength $outputs] != 1 || [llength $kinds]} { return "" }
    lassign [terms [lindex $outputs 0]] inverted inputs sizes
    if {$inverted && $inputs == 4 && $sizes eq {4}} { return "4-input NAND" }
    if {$inverted && $inputs == 4 && $sizes eq {1 1 1 1}} { return "4-input NOR" }
    if {!$inverted && $inputs == 6 && $sizes eq {3 3 3 3}} { return "4:1 mux" }
    if {$inverted && $inputs == 5 && $sizes eq {1 2 2}} { return "AOI221" }
    if {$inputs == 1 && $sizes eq {1} && [string match *dly* $name] && $name ne "sg13g2_dlygate4sd3_1"} {
        return "delay cell other than the largest"
    }
    return ""
}

# Drive-16 buffers and inverters may only drive clock nets
proc clock_only {name cell} {
    if {[llength [dict get $cell kinds]]} { return 0 }
    dict for {pin attributes} [dict get $cell pins] {
        if {[dict get $attributes direction] ne "output"} continue
        lassign [terms [dict get $attributes function]] inverted inputs sizes
        if {$inputs == 1 && $sizes eq {1} && [string match *_16 $name]} { return 1 }
    }
    return 0
}

# Sort the library
puts "setup: reading $liberty"
set cells [read_cells $liberty]
set approved {}
set refused {}
set clock {}
foreach name [lsort [dict keys $cells]] {
    set reason [refusal $name [dict get $cells $name]]
    if {$reason ne ""} {
        lappend refused $name
        puts [format "setup: refused  %-24s %s" $name $reason]
        continue
    }
    lappend approved $name
    if {[clock_only $name [dict get $cells $name]]} {
        lappend clock $name
        puts [format "setup: clock    %-24s drive 16, clock nets only" $name]
    }
}

# Check the cells that the design instantiates by name
foreach needed {sg13g2_dlygate4sd3_1 sg13g2_slgcp_1 sg13g2_fill_1 sg13g2_tiehi sg13g2_tielo} {
    if {$needed ni $approved} {
        puts "setup: ERROR $needed is not on the approved list"
        exit 1
    }
}

# Write the lists
foreach {file names} [list cells_approved.txt $approved cells_dont_use.txt $refused cells_clock_only.txt $clock] {
    set handle [open [file join $out_dir $file] w]
    puts $handle [join $names \n]
    close $handle
}
puts "setup: [llength $approved] approved ([llength $clock] for clocks only), [llength $refused] refused"
