# ============================================================================
# metal.tcl : metal-only change on the revised layout
# ============================================================================

set flow_dir [file dirname [info script]]
set flow_corners {slow fast}
set ::clock_tree_built 1
source $flow_dir/setup.tcl

set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
file mkdir $reports

# ----------------------------------------------------------------------------
# Patch and connections
# ----------------------------------------------------------------------------
set file [open $::env(METAL_PATCH)]
set text [read $file]
close $file
regsub -all {//[^\n]*} $text {} text
if {![regexp {module\s+kangra_metal_patch\s*\((.*?)\);(.*)endmodule} $text -> header body]} {
    error "metal: no module kangra_metal_patch in $::env(METAL_PATCH)"
}
set outputs {}
foreach {- names} [regexp -all -inline {\moutput\s+([^;]*);} $body] {
    foreach name [split [string map {, " "} $names]] { if {$name ne ""} { lappend outputs $name } }
}
set patch_cells {}
foreach {- master name pins} [regexp -all -inline {\m(\w+)\s+(spare_\w+)\s*\(([^;]*)\);} $body] {
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\w+)\s*\)} $pins] {
        dict set connections $pin $net
    }
    lappend patch_cells [list $master $name $connections]
}
set cell_count 0
foreach statement [split $body \;] {
    set statement [string trim $statement]
    if {$statement ne "" && ![regexp {^(input|output|wire|assign)\M} $statement]} { incr cell_count }
}
if {![llength $patch_cells]} { error "metal: no spare cell in the patch" }

proc base_pin {path} {
    set slash [string last / $path]
    set inst [$::block findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "metal: no cell [string range $path 0 [expr {$slash - 1}]]" }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "metal: no pin $path" }
    return $iterm
}

set port_nets [dict create]
set moved {}
set tied {}
set file [open $::env(METAL_CONNECTIONS)]
while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    if {[llength $line] != 3} { error "metal: bad connection line '$line'" }
    lassign $line kind port path
    set iterm [base_pin $path]
    switch $kind {
        input {
            if {[$iterm getNet] eq "NULL"} { error "metal: $path has no net" }
            dict set port_nets $port [$iterm getNet]
        }
        tie {
            if {[$iterm getNet] eq "NULL"} {
                [$iterm getInst] setDoNotTouch 0
                lappend tied [$iterm getInst]
                $iterm connect [odb::dbNet_create $block [regsub {_tiehi_\d+$} [[$iterm getInst] getName] _tie_high]]
            }
            dict set port_nets $port [$iterm getNet]
        }
        output { lappend moved [list $port $iterm] }
        default { error "metal: bad connection kind '$kind'" }
    }
}
close $file

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
# The routes of every net that gains or loses a pin are taken up and
# routed again. Cells, places and fill stay as they are.
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Outputs first: a flop keeps the net of its scan link, a gate's open
# output gets a new net.
set used {}
foreach cell $patch_cells {
    lassign $cell master name connections
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "metal: $name is not a spare $master"
    }
    $inst setDoNotTouch 0
    lappend used $inst
    dict for {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [odb::dbNet_create $block metal_$net_name]
        }
        dict set port_nets $net_name [$iterm getNet]
        touch [$iterm getNet]
    }
}
foreach cell $patch_cells {
    lassign $cell master name connections
    set inst [$block findInst $name]
    dict for {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} continue
        if {![dict exists $port_nets $net_name]} { error "metal: $name/$pin on $net_name, which has no driver" }
        set old [$iterm getNet]
        set new [dict get $port_nets $net_name]
        if {$old eq $new} continue
        foreach net [list $old $new] { if {$net ne "NULL"} { $net setDoNotTouch 0 } }
        touch $old
        touch $new
        $iterm disconnect
        $iterm connect $new
    }
}
foreach entry $moved {
    lassign $entry port iterm
    if {![dict exists $port_nets $port]} { error "metal: output $port has no driver in the patch" }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $port_nets $port]
}

foreach inst [concat $used $tied] { $inst setDoNotTouch 1 }
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} { $net setDoNotTouch 1 }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "metal: %d spare cells of %d patch cells, %d base pins moved, %d nets routed again" \
    [llength $used] $cell_count [llength $moved] [dict size $touched]]
if {[llength $used] != $cell_count} { error "metal: the patch names cells that are not spares" }

# Patched netlist, the reference of the layout's equivalence check
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
file mkdir [file dirname $::env(METAL_NETLIST)]
write_verilog -remove_cells $physical $::env(METAL_NETLIST)

global_route -end_incremental
detailed_route -output_drc $reports/metal_drc.rpt -verbose 1
set file [open $reports/metal_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
puts "metal: $violations violations left by the router"
if {$violations} { error "metal: the router left $violations violations" }

# ----------------------------------------------------------------------------
# Changed paths on extracted wires
# ----------------------------------------------------------------------------
# The router's own extraction reads about 17% more wire capacitance than
# sign-off's on the median net, and put the pool path 16 ps behind sign-off.
# The changed paths are timed on sign-off's extraction instead, which
# OpenROAD makes from a DEF of the routed layout.
set spef [file rootname $::env(FLOW_OUTPUT)].spef
read_signoff_extraction $spef
read_sdc $::env(SDC_FUNC)
set table [open $reports/metal_paths.txt w]
puts $table [format "%-22s %-18s %10s %10s" net cell setup hold]
foreach cell $patch_cells {
    lassign $cell master name connections
    foreach pin {Y QN} {
        set iterm [[$block findInst $name] findITerm $pin]
        if {$iterm eq "NULL"} continue
        set pin_name "$name/$pin"
        set setup [get_property [get_pins $pin_name] slack_max]
        set hold  [get_property [get_pins $pin_name] slack_min]
        puts $table [format "%-22s %-18s %10s %10s" [[$iterm getNet] getName] $name $setup $hold]
    }
}
close $table
file delete $spef
puts "metal: changed paths in $reports/metal_paths.txt"

write_db $::env(FLOW_OUTPUT)
