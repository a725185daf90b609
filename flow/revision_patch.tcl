# ============================================================================
# revision_patch.tcl : gate-level revision patch on the loaded block
# ============================================================================

# ----------------------------------------------------------------------------
# Patch netlist
# ----------------------------------------------------------------------------
# Reads the one module of the patch: its ports by direction and each cell
# as {master name {pin net ...}}. Names lose the Verilog escape.
proc revision_read_patch {path} {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    if {![regexp {module\s+kangra_revision_patch\s*\((.*?)\);(.*)endmodule} $text -> header body]} {
        error "revision patch: no module kangra_revision_patch in $path"
    }

    set directions {}
    foreach {- direction names} [regexp -all -inline {\m(input|output)\s+([^;]*);} $body] {
        foreach name [split [string map {, " "} $names]] {
            if {$name ne ""} { dict set directions $name $direction }
        }
    }

    set cells {}
    set pattern {\m(\w+)\s+(\\\S+|\w+)\s*\(\s*(\.[^;]*?)\);}
    foreach {- master name pins} [regexp -all -inline $pattern $body] {
        if {$master in {input output wire module}} continue
        set connections {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s\)]+)\s*\)} $pins] {
            dict set connections $pin [string trimleft $net \\]
        }
        lappend cells [list $master [string trimleft $name \\] $connections]
    }
    return [list $directions $cells]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Each line is a kind, a patch port and a pin of the base, INST/PIN or
# PORT:name, or for a rewire two pins of the base. The instance name may
# hold slashes of its own, so the pin is the part after the last one.
proc revision_read_connections {path} {
    set lines {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} continue
        set kind [lindex $line 0]
        if {!(([llength $line] == 3 && $kind in {input output clock rewire}) || ([llength $line] == 4 && $kind eq "absorb"))} {
            close $file
            error "revision patch: bad connection line '$line'"
        }
        lappend lines $line
    }
    close $file
    return $lines
}

proc revision_base_pin {block where} {
    if {[string match PORT:* $where]} {
        set port [$block findBTerm [string range $where 5 end]]
        if {$port eq "NULL"} { error "revision patch: no port [string range $where 5 end]" }
        return $port
    }
    set split [string last / $where]
    set inst_name [string range $where 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "revision patch: no instance $inst_name" }
    set iterm [$inst findITerm [string range $where [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "revision patch: no pin $where" }
    return $iterm
}

# A net that the flow holds with dont_touch takes the connection all the
# same, because the patch is the change that the hold leaves room for.
proc revision_connect {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

proc revision_disconnect {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm disconnect
    if {$held} { $net setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
proc revision_signal_terms {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set output [$iterm isOutputSignal]
        if {($direction eq "output") == $output} { lappend terms $iterm }
    }
    return $terms
}

proc revision_net_loaded {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return 1 }
    }
    return 0
}

# An instance goes when it drives something and nothing reads what it
# drives. The nets that it read are checked again, so that a chain of dead
# gates goes one after another.
proc revision_sweep {block net_names} {
    set removed {}
    while {[llength $net_names]} {
        set next {}
        foreach net_name $net_names {
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[string match eco_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
                set outputs [revision_signal_terms $inst output]
                if {![llength $outputs]} continue
                set dead 1
                foreach output $outputs {
                    set out_net [$output getNet]
                    if {$out_net ne "NULL" && [revision_net_loaded $out_net]} { set dead 0 }
                }
                if {!$dead} continue
                set inputs {}
                foreach input [revision_signal_terms $inst input] {
                    if {[$input getNet] ne "NULL"} { lappend inputs [[$input getNet] getName] }
                }
                set out_nets {}
                foreach output $outputs {
                    if {[$output getNet] ne "NULL"} { lappend out_nets [$output getNet] }
                }
                lappend removed [$inst getName]
                foreach term [$inst getITerms] { revision_disconnect $term }
                odb::dbInst_destroy $inst
                foreach out_net $out_nets {
                    if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
                        odb::dbNet_destroy $out_net
                    }
                }
                lappend next {*}$inputs
                break
            }
        }
        set net_names [lsort -unique $next]
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Gates that take an input
# ----------------------------------------------------------------------------
# An absorb line names a gate of the base, the master that replaces it, and
# each pin of that master with the old pin whose net it takes, or with
# @INST/PIN for the net of another base pin. The gate keeps its name and
# place.
proc revision_absorb {block lines} {
    set db [ord::get_db]
    set plans {}
    foreach line $lines {
        lassign $line kind master_name gate mapping
        if {$kind ne "absorb"} continue
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "revision patch: no master $master_name" }
        set inst [$block findInst $gate]
        if {$inst eq "NULL"} { error "revision patch: no instance $gate" }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        set pins {}
        foreach pair [split $mapping ,] {
            lassign [split $pair :] new old
            if {[string index $old 0] eq "@"} {
                set net [[revision_base_pin $block [string range $old 1 end]] getNet]
            } elseif {[dict exists $nets $old]} {
                set net [dict get $nets $old]
            } else {
                error "revision patch: $gate has no net on pin $old"
            }
            dict set pins $new $net
        }
        dict set pins Y [dict get $nets Y]
        lappend plans [list $inst $master $pins]
    }
    set absorbed {}
    foreach plan $plans {
        lassign $plan inst master pins
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        foreach iterm [$inst getITerms] { revision_disconnect $iterm }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        dict for {pin net} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "revision patch: [$master getName] has no pin $pin" }
            revision_connect $iterm $net
        }
        lappend absorbed $name
    }
    return $absorbed
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
proc apply_revision_patch {patch_netlist connections} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [revision_read_patch $patch_netlist] directions cells
    set lines [revision_read_connections $connections]

    # Base nets of the inputs and the clock
    set port_net {}
    foreach line $lines {
        lassign $line kind port where
        if {$kind in {absorb rewire}} continue
        if {![dict exists $directions $port]} { error "revision patch: $port is not a port of the patch" }
        if {$kind eq "output"} continue
        set pin [revision_base_pin $block $where]
        set net [$pin getNet]
        if {$net eq "NULL"} { error "revision patch: $where has no net" }
        dict set port_net $port $net
    }
    dict for {port direction} $directions {
        if {$direction eq "input" && ![dict exists $port_net $port]} {
            error "revision patch: input $port has no connection"
        }
    }

    # Cells, and the nets inside the patch
    set added {}
    foreach cell $cells {
        lassign $cell master_name name pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "revision patch: no master $master_name" }
        # Gates take eco_ before their number, and registers keep the name
        # of their RTL register, with its brackets escaped as the base's
        # registers have them, so that DEF and parasitics name them alike.
        set inst_name [expr {[string match u_* $name] ? [string map {[ \\[ ] \\]} $name] : "eco_$name"}]
        set inst [odb::dbInst_create $block $master $inst_name]
        if {$inst eq "NULL"} { error "revision patch: $inst_name exists already" }
        lappend added $inst_name
        dict for {pin net_name} $pins {
            if {[dict exists $port_net $net_name]} {
                set net [dict get $port_net $net_name]
            } else {
                set net [$block findNet eco_$net_name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block eco_$net_name]
                    dict set port_net $net_name $net
                }
                set net [dict get $port_net $net_name]
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "revision patch: $master_name has no pin $pin" }
            revision_connect $iterm $net
        }
    }

    # Gates that take an input, before any base net changes
    set absorbed [revision_absorb $block $lines]

    # Base pins that take the net of another base pin, each source read
    # before any of them moves
    set moves {}
    foreach line $lines {
        lassign $line kind where source
        if {$kind ne "rewire"} continue
        set pin [revision_base_pin $block $where]
        if {[$pin isOutputSignal]} { error "revision patch: $where is not an input pin" }
        set net [[revision_base_pin $block $source] getNet]
        if {$net eq "NULL"} { error "revision patch: $source has no net" }
        lappend moves [list $where $pin $net]
    }
    set left {}
    set rewired {}
    foreach move $moves {
        lassign $move where pin net
        set old [$pin getNet]
        revision_disconnect $pin
        revision_connect $pin $net
        if {$old ne "NULL"} { lappend left [$old getName] }
        lappend rewired $where
    }

    # Output pins leave their nets for the patch's
    foreach line $lines {
        lassign $line kind port where
        if {$kind ne "output"} continue
        if {![dict exists $port_net $port]} { error "revision patch: output $port is driven by no cell" }
        set net [dict get $port_net $port]
        set pin [revision_base_pin $block $where]
        set old [$pin getNet]
        if {[string match PORT:* $where]} {
            $pin disconnect
            $pin connect $net
        } else {
            if {[$pin isOutputSignal]} { error "revision patch: $where is not an input pin" }
            revision_disconnect $pin
            revision_connect $pin $net
        }
        if {$old ne "NULL"} { lappend left [$old getName] }
        lappend rewired $where
    }

    # Dead gates, then the nets that nothing holds
    set removed [revision_sweep $block [lsort -unique $left]]
    foreach net [$block getNets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
            odb::dbNet_destroy $net
        }
    }
    return [dict create added $added removed $removed rewired $rewired absorbed $absorbed]
}
