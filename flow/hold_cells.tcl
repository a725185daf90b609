# ============================================================================
# hold_cells.tcl : cells of one database with area and loads
# ============================================================================

# FLOW_INPUT is the database and HOLD_OUTPUT the list written. A cell with
# one output gets the pins that its output drives (pin and master, or the
# port name and "port").
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]|[[[$iterm getInst] getMaster] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found "[$bterm getName]|port"
        }
    }
    return $found
}

set file [open $::env(HOLD_OUTPUT).tmp w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    set driven {}
    if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        set driven [loads [[lindex $outputs 0] getNet]]
    }
    puts $file [join [list [$inst getName] [$master getName] [format %.5f $area] [join $driven " "]] \t]
}
close $file
file rename -force $::env(HOLD_OUTPUT).tmp $::env(HOLD_OUTPUT)
puts "hold cells: [llength [$block getInsts]] cells listed"
