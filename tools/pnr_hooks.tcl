# Router settings for the layout stages

# Pin the effort, which the database does not keep, so that runs repeat
set_effort normal

# Have placement, repair and reports foretell sign-off's timing
set_signoff_aim

# Time without the aim while the flow tunes the clock tree, so that its balance and the
# SRAM offsets hold in sign-off's own timer, which counts no coupling
proc plain_timing {} {
  set_signoff_aim -off
}

# Aim again, for repair
proc aimed_timing {} {
  set_signoff_aim
}

# Let repair trade more area for period, for the few paths of a functional ECO
proc favor_timing {} {
  set_opt_config -area_per_period 20
}

# A functional ECO repairs a few paths, whose cells cost no area that counts: price period at the
# top of the scale, run the longer optimization, and keep closing the ends within reach
proc favor_timing_closing {} {
  set_opt_config -area_per_period 100 -effort high -close_reachable 1
}
