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
