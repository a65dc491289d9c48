# Share of pins with activity from the trace

# Fails unless the activity file just read covers at least 95% of the pins
proc annotation_share {name activity} {
    with_output_to_variable report { report_activity_annotation }
    if {![regexp -line {^saif\s+(\d+)} $report -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $report -> missing]} {
        fail "$name: no annotation counts for $activity"
        return
    }
    set share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
    puts [format "%s: %.1f%% of %d pins take their activity from %s" $name $share [expr {$annotated + $missing}] [file tail $activity]]
    if {$share < 95.0} { fail [format "%s: only %.1f%% of the pins have activity" $name $share] }
}

# The trace starts at the first input beat, but the activity file counts the time before it as low and quiet.
# Cut that time off the file's duration and off each signal's time at 0, so that rates hold for the workload
# alone. The start comes from the run's log; returns the path of the cut copy.
proc activity_window {activity} {
    set log_file [file rootname $activity].log
    if {![file readable $log_file]} { error "no log $log_file beside $activity" }
    set channel [open $log_file]
    set log [read $channel]
    close $channel
    if {![regexp -line {^power: tracing \S+ from (\d+)} $log -> start]} { error "$log_file does not tell when the trace started" }

    set channel [open $activity]
    set text [read $channel]
    close $channel
    if {![regexp {\(TIMESCALE 1ps\)} $text]} { error "$activity does not count in ps" }
    if {![regexp {\(DURATION (\d+)\)} $text -> duration] || $duration <= $start} { error "$activity ends before its trace starts" }

    # Turn every time at 0 into a command that subtracts the start, with the file's own brackets, dollars and
    # backslashes escaped, then substitute
    set text [string map {\\ \\\\ [ \\[ ] \\] $ \\$} $text]
    set cut [regsub -all {\(T0 (\d+)\)} $text "(T0 \[expr {\\1 - $start}\])" text]
    regsub {\(DURATION \d+\)} $text "(DURATION [expr {$duration - $start}])" text
    set text [subst $text]
    if {[regexp {\(T0 -} $text]} { error "$activity: a signal is low for less than the time before the trace" }

    set window_file [file rootname $activity].window.saif
    set channel [open $window_file w]
    puts -nonewline $channel $text
    close $channel
    puts [format "activity: %s from %.1f ns on, %d signals" [file tail $activity] [expr {$start / 1e3}] $cut]
    return $window_file
}
