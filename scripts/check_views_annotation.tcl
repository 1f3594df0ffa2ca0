# Hand-off netlist with one corner's SPEF: CORNER=ss|ff NETLIST=... SPEF=... sta -exit scripts/check_views_annotation.tcl

set check check_views_annotation

proc fail {reason} {
    puts "FAIL $::check: $reason"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc main {} {
    set corner [setting CORNER]
    set netlist [setting NETLIST build/oxt_ntt/views/6_final.v]
    set spef [setting SPEF build/oxt_ntt/views/6_final_$corner.spef]
    if {$corner ni {ss ff}} {
        error "CORNER must be ss or ff, not '$corner'"
    }
    foreach file [list $netlist $spef] {
        if {![file exists $file]} {
            error "missing $file"
        }
    }

    # the corner's libraries as the flow names them
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries [list \
        asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
    suppress_msg 1212
    foreach library $libraries {
        set path $nldm/[string map [list _SS_ _[string toupper $corner]_] $library]
        if {![file exists $path]} {
            error "missing $path"
        }
        read_liberty $path
    }
    read_liberty $nldm/fakeram_256x64.lib

    read_verilog $netlist
    link_design oxt_ntt

    # Any SPEF name that the netlist lacks is a mismatch, so the reader's
    # warnings count as faults.
    sta::redirect_string_begin
    set status [catch {read_spef $spef} message]
    set spef_log [sta::redirect_string_end]
    puts -nonewline $spef_log
    if {$status} {
        error "read_spef failed: $message"
    }
    set warnings [regexp -all -line {^(Warning|\[WARNING)} $spef_log]

    set nets [llength [get_nets -hierarchical *]]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
        error "no count of unannotated drivers in the report"
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "no count of partially unannotated drivers in the report"
    }

    # The report also lists outputs left open (CTS dummy loads, unused SRAM
    # bits), which drive no net or a net without loads and so have no wire.
    set open_outputs 0
    set unannotated {}
    set listing [string range $report [string first "unannotated drivers" $report] \
        [string first "partially unannotated drivers" $report]]
    foreach line [lrange [split $listing "\n"] 1 end-1] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            error "unparsed line in the annotation report: $line"
        }
        if {[catch {sta::get_port_pin_error driver $name} pin]} {
            error "the report names $name, which the netlist does not hold"
        }
        set net [$pin net]
        if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            incr open_outputs
        } else {
            lappend unannotated $name
        }
    }
    if {$open_outputs + [llength $unannotated] < $listed} {
        error "the report counts $listed unannotated drivers and lists [expr {$open_outputs + [llength $unannotated]}]"
    }
    puts "$corner: $netlist with $spef: $nets nets, [llength $unannotated] unannotated\
        and $partial partially unannotated nets, $open_outputs open outputs aside, $warnings SPEF reader warnings"
    foreach name [lrange $unannotated 0 9] {
        puts "  unannotated: $name"
    }
    if {[llength $unannotated] || $partial || $warnings} {
        fail "$corner: [llength $unannotated] unannotated and $partial partially unannotated nets,\
            $warnings SPEF reader warnings"
    }
    puts "PASS $::check $corner"
}

if {[catch main message]} {
    fail $message
}
exit 0
