# Settings of the top's global route

# The repair cures crosstalk noise on nets into the partitions and over hardened blocks, which no limit of the
# specification and no check of sign-off asks for: at the top's global route of commit 0ced660 it found 18,298 such nets
# (RSZ-9972) and its slew and load repair put 19,296 buffers on 17,105 nets, the most of the top's repair buffers.
# TOP_NOISE_CURES=0, the flow's default, turns these cures off (set_signoff_parts -noise_cures 0, kept in the database
# for every later stage and the ECO); 1 keeps them, as the top of the 0ced660 release run was built. The study is in
# runs/top_noise_cures.rst.
# The flow always passes the setting, so its default stands in flow/flow.mk alone and a run without it stops here.
if {![info exists ::env(TOP_NOISE_CURES)]} {
  error "top route: TOP_NOISE_CURES is not set; flow/flow.mk passes it to the global route"
} elseif {$::env(TOP_NOISE_CURES) eq "0"} {
  set_signoff_parts -noise_cures 0
  puts "top route: noise cures on nets into and over blocks are off"
} elseif {$::env(TOP_NOISE_CURES) ne "1"} {
  error "top route: TOP_NOISE_CURES must be 0 or 1, not '$::env(TOP_NOISE_CURES)'"
}
