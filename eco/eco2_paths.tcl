# Ring paths of the refused flags

# Write the paths into and out of both flags: setup at SS and hold at FF, in both modes
proc report_flag_paths {file} {
    set flags [get_cells -hierarchical {u_ring.commit_refused* u_ring.grid_refused*}]
    set sinks [get_pins -of_objects $flags -filter "direction == input"]
    set handle [open $file w]
    foreach {scene delay} {slow max fast min shift_slow max shift_fast min} {
        foreach {direction option objects} [list into -to $sinks out -from $flags] {
            with_output_to_variable text {
                report_checks -scenes $scene -path_delay $delay $option $objects -group_path_count 4 -digits 1
            }
            puts $handle "#### scene $scene, $delay delay, $direction the flags\n$text"
        }
    }
    close $handle
}
