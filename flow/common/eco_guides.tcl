# Guides for the nets without wires
# global_route -end_incremental rips up nets around the changed ones and takes their wires: in the
# partition's crowded band, 119 nets without wires became 839, and the detailed router's first pass then
# read more markers than a route from scratch. A global route in a session of its own routes only the
# nets that have no wires, and leaves every other net its wires and stored guides. It may end with an
# overflow edge or two in the band (one in a test on the partition), which the detailed router resolves.
proc route_guides_in_own_session {stem} {
    set database $::env(RESULTS_DIR)/${stem}_edit.odb
    set guide_file $::env(RESULTS_DIR)/${stem}.guide
    write_db $database
    set adjustments [join [lmap {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        list set_global_routing_layer_adjustment $layer $adjustment
    }] "\n"]
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) << "
        read_db $database
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
        $adjustments
        global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose
        write_guides $guide_file
        exit
    " >@ stdout 2>@1
    file delete $database
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
    }
    read_guides $guide_file
}
