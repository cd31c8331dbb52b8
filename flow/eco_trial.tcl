# Trial edits for the ECO route on spare cells
# The buffer of each named cluster goes into one signal net near it: a flop data pin with at least 1 ns of setup
# slack is moved from its net onto the buffer's output, and the buffer's input joins that net. Each edit changes
# three nets (the signal net, the new net and the tie net that the buffer leaves), and the function stays the same.
set trial_clusters [eco_setting ECO_TRIAL_CLUSTERS "spare_x02_y2 spare_x07_y1 spare_x12_y3 spare_x17_y2"]
set trial_reach [ord::microns_to_dbu 100]
set trial_slack 1.0

foreach cluster $trial_clusters {
    set buffer [$block findInst ${cluster}_buf]
    if {$buffer eq "NULL"} {
        utl::error FLW 968 "Spare buffer ${cluster}_buf not found."
    }
    lassign [$buffer getLocation] buffer_x buffer_y

    # Nearest flop data pin with room for the buffer's delay
    set best ""
    set best_distance $trial_reach
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$distance >= $best_distance} continue
        set pin [$inst findITerm D]
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set sta_pin [get_pins -quiet [$inst getName]/D]
        if {$sta_pin eq ""} continue
        # Path slack is in seconds
        set slack [worst_slack_corner_pin $sta_pin slow max]
        if {$slack eq "" || $slack * 1e9 < $trial_slack} continue
        set best $pin
        set best_distance $distance
    }
    if {$best eq ""} {
        utl::error FLW 969 "No flop data pin with $trial_slack ns of setup slack within 100 um of ${cluster}_buf."
    }

    # The buffer leaves its tie and takes the load
    set signal [$best getNet]
    set input [$buffer findITerm A]
    set output [$buffer findITerm X]
    set tie [$input getNet]
    $buffer setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $signal
    set load_net [odb::dbNet_create $block ${cluster}_eco_net]
    $best disconnect
    $best connect $load_net
    $output connect $load_net
    utl::info FLW 971 "${cluster}_buf now drives [[$best getInst] getName]/D from [$signal getName], [ord::dbu_to_microns\
        $best_distance] um away; [$tie getName] left."
}
