# ============================================================================
# setup.tcl : libraries, technology, parasitics and layers
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set vt_list      [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "LVT"}]
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# ----------------------------------------------------------------------------
# Timing libraries by corner
# ----------------------------------------------------------------------------
# Floorplan and placement time the slow corner alone. The clock tree and
# routing stages set flow_corners to {slow fast} before this file, so that
# hold is repaired at the fast corner as well. The SRAM views are typical
# only and serve at both corners.
if {![info exists flow_corners]} { set flow_corners slow }
if {[llength $flow_corners] > 1} { define_corners {*}$flow_corners }
foreach corner $flow_corners {
    set process [dict get {slow SS fast FF} $corner]
    set scene [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_list {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
        }
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    }
    foreach sram $sram_masters {
        read_liberty {*}$scene $lib_dir/$sram.lib
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# A stage starts either from the netlist or from the database of the stage
# before it, which already holds the technology and cell views.
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        set tag [dict get {LVT L SLVT SL RVT R} $vt]
        read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach sram $sram_masters {
        read_lef $lef_dir/$sram.lef
    }
    read_verilog $::env(FLOW_INPUT)
    link_design kangra_hds
}

read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Parasitics and layers
# ----------------------------------------------------------------------------
source $platform_dir/setRC.tcl

# Clock nets are estimated on M5, which the tree uses, rather than on the
# platform's mean, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# M1 carries cell pins and rails, and M8 and M9 carry only power. Layers
# need tracks, which a netlist gets at the floorplan.
set signal_layers M2-M7
set clock_layers  M4-M7
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ----------------------------------------------------------------------------
# Cells barred from layout
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the thin xp cells crowd M1 pins.
set_dont_use {
    DFFHQx4_ASAP7_75t_*  DFFLQ*_ASAP7_75t_*  DHL*_ASAP7_75t_*  DLL*_ASAP7_75t_*
    ICG*_ASAP7_75t_*     *x1p*_ASAP7_75t_*   *xp*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Electrical repair with the scan controls free
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en and test_mode at 0, and the timer
# gives a constant net no slew, so repair would leave the scan enable tree
# (every scan flop and clock gate) unsized. Repair runs with both controls
# free, and the case analysis is restored after it. Extraction read the scan
# enable tree up to 8% slower than the estimates, so repair keeps a fifth of
# the slew limit in hand.
proc repair_design_with_scan {} {
    set controls [get_ports {scan_en test_mode}]
    unset_case_analysis $controls
    repair_design -slew_margin 20
    set_case_analysis 0 $controls
}

# ----------------------------------------------------------------------------
# Fenced drivers of far loads
# ----------------------------------------------------------------------------
# A fence holds its group's cells through legalization. A buffer or inverter
# of a fenced unit leaves its group when a load of it stands in no fence or
# its loads are in more than one, so that a driver of far loads (the ingress
# drives a synchronous reset across the die) is not held at the fence's
# edge. Port buffers keep their group.
proc release_far_drivers {stage} {
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$group getRegion] eq "NULL"} continue
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set far 0
        set load_group ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getBTerms]]} { set far 0; break }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set other [[$load getInst] getGroup]
                if {$other eq "NULL" || [$other getRegion] eq "NULL"
                        || ($load_group ne "" && $other ne $load_group)} {
                    set far 1
                }
                set load_group $other
            }
        }
        if {$far} {
            $group removeInst $inst
            incr released
        }
    }
    puts "$stage: $released buffers and inverters with loads outside their fence left it"
}

# ----------------------------------------------------------------------------
# Global route with its congestion report
# ----------------------------------------------------------------------------
# The router writes its congestion report only when an edge is over its
# adjusted capacity. The old report is removed ahead of each route, so that
# it is never read again, and a clean route leaves a report that says so.
proc global_route_with_report {report} {
    file delete -force $report
    global_route -allow_congestion -congestion_report_file $report
    if {![file exists $report]} {
        set file [open $report w]
        puts $file "# global route: no gcell edge over its adjusted capacity"
        close $file
    }
}

# ----------------------------------------------------------------------------
# Hold repair by class of endpoint
# ----------------------------------------------------------------------------
# Each class keeps its own hold margin: the worst gap measured between the
# stage's reading and sign-off's extraction at the fast corner, plus the
# 6 ps that sign-off must show. A pass repairs one class while the others'
# hold checks are set false, and the exceptions go again after it.
proc hold_class_pins {} {
    global sram_masters
    set pins [dict create sram {} scan {} reg {}]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        set name [$inst getName]
        if {$cell in $sram_masters} {
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $pin ne "clk" && [$iterm getNet] ne "NULL"} { dict lappend pins sram "$name/$pin" }
            }
        } elseif {[string match SDFH* $cell]} {
            dict lappend pins scan "$name/SI"
            dict lappend pins reg "$name/D"
        } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $cell]} {
            dict lappend pins reg "$name/D"
        } elseif {[string match ICG* $cell]} {
            dict lappend pins reg "$name/ENA"
        }
    }
    return $pins
}

proc repair_hold_by_class {margins} {
    set pins [hold_class_pins]
    set outputs [all_outputs]
    dict for {class margin} $margins {
        set others {}
        dict for {other list} $pins {
            if {$other ne $class} { lappend others {*}$list }
        }
        set held [get_pins $others]
        if {$class ne "reg"} {
            set_false_path -hold -to $held
            set_false_path -hold -to $outputs
        } else {
            set_false_path -hold -to $held
        }
        puts [format "hold repair: %-5s %5.1f ps, %d endpoints" $class $margin [llength [dict get $pins $class]]]
        repair_timing -hold -hold_margin $margin
        unset_path_exceptions -hold -to $held
        if {$class ne "reg"} { unset_path_exceptions -hold -to $outputs }
    }
}

# ----------------------------------------------------------------------------
# Extraction as sign-off makes it
# ----------------------------------------------------------------------------
# The router's own extraction reads about 17% more wire capacitance than
# sign-off's on the median net (9% in total), which put routed setup and
# hold readings up to 16 ps behind sign-off's. OpenROAD's extraction of the
# routed DEF equals sign-off's, so the routed stages read that instead. The
# kit has one set of rules, and every corner reads the same file.
set extract_script [file join [file dirname [info script]] extract.tcl]

proc read_signoff_extraction {spef} {
    global flow_corners extract_script
    set def [file rootname $spef].extract.def
    write_def $def
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -exit $extract_script >@ stdout 2>@ stderr
    file delete $def
    if {[llength $flow_corners] == 1} {
        read_spef $spef
        return
    }
    foreach corner $flow_corners {
        read_spef -corner $corner $spef
    }
}
