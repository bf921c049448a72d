# ==============================================================================
# port_buffers.tcl : a kept buffer at every switching port
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port buffering passes over ports under case analysis (scan_en, scan_in), and
# timing repair later removed the buffers of s_axi_rready and scan_in[15]. So
# every signal port except the clocks, whose trees start with a buffer, gets
# one buffer next to it, and that buffer is kept from later repair.
proc only_buffer {pins} {
    if {[llength $pins] != 1} {
        return NULL
    }
    set inst [[lindex $pins 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return $inst
    }
    return NULL
}

set added 0
set kept  0
foreach port [$block getBTerms] {
    set name [$port getName]
    set net  [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [string match clk_* $name]} {
        continue
    }
    set pins [$net getITerms]
    if {$pins eq {}} {
        continue
    }
    set buffer [only_buffer $pins]
    if {$buffer eq "NULL"} {
        set box [$port getBBox]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location $location \
            -buffer_name port_buffer -net_name port_net
        set buffer [only_buffer [[$port getNet] getITerms]]
        if {$buffer eq "NULL"} {
            utl::error FLW 935 "Port $name has no buffer after insertion."
        }
        incr added
    } else {
        incr kept
    }
    $buffer setDoNotTouch 1
}
utl::report "Port buffers: $added added, $kept already in place, all kept from repair"
