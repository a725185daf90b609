#!/usr/bin/env tclsh
# ============================================================================
# trace_chains.tcl : scan chains of a netlist, for the shift testbench
# ============================================================================

if {[llength $argv] != 3} {
    puts stderr "usage: trace_chains.tcl NETLIST.v CHAINS.svh CHAINS.txt"
    exit 2
}
lassign $argv netlist_file header_file report_file

if {![file readable $netlist_file]} {
    puts "FAIL scan chains: cannot read $netlist_file"
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Only what a chain passes through is kept: the scan flops' SI and QN, the
# buffers and inverters that repair may have put on the way, and assigns.
set scan_width ""
set scan_flops [dict create]
set si_loads [dict create]
set buffer_loads [dict create]
set aliases [dict create]

proc add_instance {cell name text} {
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $text] {
        dict set pins $pin $net
    }
    if {[regexp {^SDFH} $cell]} {
        dict set ::scan_flops $name [expr {[dict exists $pins QN] ? [dict get $pins QN] : ""}]
        if {[dict exists $pins SI]} { dict lappend ::si_loads [dict get $pins SI] $name }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] && [dict exists $pins A] && [dict exists $pins Y]} {
        set inverting [regexp {^(INV|CKINV)} $cell]
        dict lappend ::buffer_loads [dict get $pins A] [list [dict get $pins Y] $inverting]
    }
}

set file [open $netlist_file]
set cell ""
while {[gets $file line] >= 0} {
    if {$cell ne ""} {
        append text " " $line
        if {[string match {*);} [string trimright $line]]} {
            add_instance $cell $name $text
            set cell ""
        }
        continue
    }
    if {[regexp {^\s*input\s+\[(\d+):0\]\s+scan_in;} $line -> msb]} {
        set scan_width [expr {$msb + 1}]
    } elseif {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $line -> target source]} {
        dict lappend aliases $source [list $target 0]
    } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$} $line -> cell name text]} {
        if {$cell in {module input output wire inout}} {
            set cell ""
        } elseif {[string match {*);} [string trimright $text]]} {
            add_instance $cell $name $text
            set cell ""
        }
    }
}
close $file

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# From a net, the scan inputs and the scan_out port that it reaches through
# buffers, inverters and assigns, each with the inversion on the way.
proc reached {net port} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {$net eq $port} { lappend found [list PORT $inverted] }
        if {[dict exists $::si_loads $net]} {
            foreach flop [dict get $::si_loads $net] { lappend found [list $flop $inverted] }
        }
        foreach table {buffer_loads aliases} {
            if {![dict exists [set ::$table] $net]} continue
            foreach load [dict get [set ::$table] $net] {
                lassign $load next inverting
                lappend queue [list $next [expr {$inverted ^ $inverting}]]
            }
        }
    }
    return $found
}

set failures {}
set lengths {}
set inversions {}
set on_chain [dict create]
set report [open $report_file w]
puts $report [format "%-6s %6s %-9s %s" chain flops inverts "first .. last"]

if {$scan_width eq ""} {
    lappend failures "no scan_in port"
    set scan_width 0
}
for {set chain 0} {$chain < $scan_width} {incr chain} {
    set net "scan_in\[$chain\]"
    set port "scan_out\[$chain\]"
    set flops {}
    set inverted 0
    set problem ""
    while {$problem eq ""} {
        set found [reached $net $port]
        if {[llength $found] == 0} {
            set problem "broken after [llength $flops] flops"
        } elseif {[llength $found] > 1} {
            set problem "forks after [llength $flops] flops: [lrange $found 0 2]"
        } else {
            lassign [lindex $found 0] next inverting
            set inverted [expr {$inverted ^ $inverting}]
            if {$next eq "PORT"} break
            if {[dict exists $on_chain $next]} {
                set problem "reaches $next again, already on chain [dict get $on_chain $next]"
                break
            }
            dict set on_chain $next $chain
            lappend flops $next
            set inverted [expr {!$inverted}]
            set net [dict get $scan_flops $next]
        }
    }
    if {$problem ne ""} {
        lappend failures "chain $chain $problem"
        lappend lengths 0
        lappend inversions 0
        puts $report [format "%-6d %6s %-9s %s" $chain - - $problem]
        continue
    }
    lappend lengths [llength $flops]
    lappend inversions $inverted
    puts $report [format "%-6d %6d %-9s %s .. %s" $chain [llength $flops] [expr {$inverted ? "yes" : "no"}] \
        [string trim [lindex $flops 0]] [string trim [lindex $flops end]]]
}

set stray [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$stray} { lappend failures "$stray of [dict size $scan_flops] scan flops are on no chain" }
if {$scan_width != 32} { lappend failures "$scan_width chains, 32 expected" }
puts $report "[dict size $on_chain] of [dict size $scan_flops] scan flops on $scan_width chains"
close $report

# ----------------------------------------------------------------------------
# Testbench header
# ----------------------------------------------------------------------------
set header [open $header_file w]
puts $header "localparam int CHAIN_COUNT = $scan_width;"
puts $header "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
close $header

foreach failure $failures { puts "FAIL scan chains: $failure" }
set longest [tcl::mathfunc::max 0 {*}$lengths]
puts "scan chains: $scan_width chains, [dict size $on_chain] of [dict size $scan_flops] scan flops, longest $longest"
exit [expr {[llength $failures] ? 1 : 0}]
