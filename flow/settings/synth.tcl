# threshold voltage flavours read, and those that logic and flip-flops are mapped to
set synth_flavours {L R}
set synth_map_flavours {L}
if {[info exists env(SYNTH_MAP_FLAVOURS)]} {
  set synth_map_flavours $env(SYNTH_MAP_FLAVOURS)
}

# DFFHQx4 has no scan twin; the rest is the platform's own list
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.898
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
