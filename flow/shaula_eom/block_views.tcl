# Channel views

# Read the channel's abstract and its Liberty for each corner of the session
set channel_views [expr {[info exists ::env(CHANNEL_VIEWS)] ? $::env(CHANNEL_VIEWS) : "build/eom_channel/views"}]
read_lef $channel_views/eom_channel.lef
if {[info exists timing_corners]} {
    foreach name $timing_corners {
        read_liberty -corner $name $channel_views/eom_channel_$name.lib
    }
} else {
    read_liberty $channel_views/eom_channel_$corner.lib
}

# Pad hold at the channels' clock pins by 0.1 ns more than inside a channel
# With 0.2 ns the channel-bus inputs of u_channel2 missed hold at the fast corner by 0.040 ns after
# extraction, since the views' fast arcs and the routed wires leave less than the estimate promised.
set block_hold_extra 0.3
