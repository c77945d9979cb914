# Set-up shared by the hand-off scripts. With HANDOFF_CORNER (SS, TT or FF)
# the session holds that one corner's Liberty and no other.

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# One corner a session, as sign-off times each corner in a session of its own
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    if {$corner ni {SS TT FF}} {
        error "HANDOFF_CORNER is $corner, not SS, TT or FF"
    }
    foreach vt {L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    # The macro has a typical view only; the SDC derates it by 10%.
    read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
}

# Constraints, held to match the design
proc read_constraints {file} {
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    set misses [regexp -all -line {STA-\d+\].*(not found|does nothing)} $messages]
    if {$misses} {
        error "$file: $misses constraints match nothing"
    }
}

# The writers stamp the first line with the tool and its build. The stamp is
# taken out of the views, so that a new build of the tool alone leaves the
# committed files unchanged.
proc drop_stamp {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {[regsub {^[#/* ]*generated-by:[^\n]*\n} $text {} text]} {
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
    }
}
