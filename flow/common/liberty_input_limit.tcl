# Input pins of a written timing model carry the cells' slew limit
# write_timing_model gives a view's pins no max_transition, so a level that instantiates the view sees no
# limit at them: the top routed from the far-load tree stage drove 279 partition inputs over 320 ps at SS,
# up to 695 ps (u_dim6/req_keys[44], read in its swap round), and each such pin meets an input buffer
# inside whose library limit is 320 ps (the kit's default_max_transition at every corner). Every input pin
# and bus of the Liberty file gets that limit, so the level above buffers those nets and its sign-off
# checks the pins. Returns the number of pins and buses changed; a file without inputs stops the run.
proc add_input_max_transition {path limit} {
    set file [open $path]
    set liberty [read $file]
    close $file
    set inputs [regsub -all {\n( *)direction : input;} $liberty "\n\\1direction : input;\n\\1max_transition : $limit;" liberty]
    if {$inputs == 0} {
        error "add_input_max_transition: no input pin found in $path"
    }
    set file [open $path w]
    puts -nonewline $file $liberty
    close $file
    puts "views: max_transition $limit ps on $inputs input pins and buses of [file tail $path]"
    return $inputs
}
