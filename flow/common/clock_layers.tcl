# The global router and the parasitic estimate apply their clock settings only to clock nets
# that drive no register, so the leaf nets stay on the signal layers.
proc clock_trunk_layers {signal_layers clock_layers} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_wire_rc -clock -layers $clock_layers
}
