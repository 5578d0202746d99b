# Top synthesis settings

# Libraries, the first Vt gives flops and tie cells
# RVT is left to the later repair steps. Given all three, ABC chose RVT for two thirds of the
# partition because the areas tie, and its input paths lost about 110 ps.
set synth_vt_list {LVT SLVT}
# The partition's RAM is listed too, because the front end still checks the black box's body.
set synth_macros {fakeregfile_128x64 fakeram7_64x256}

# Cells kept out of mapping
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must map to a DFFHQN or DFFLQN cell.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Adders
set synth_adder_map kogge-stone

# Logic mapping
# ABC maps every path of the flat netlist to 650 ps, which leaves about 290 ps of the 943 ps
# period for clock-to-output, setup, the 28 ps uncertainty and the placed wires.
set synth_abc_delay_ps 650
set synth_abc_script {
  strash {&get -n} {&fraig -x} {&put} scorr dc2 dretime strash
  {&get -n} {&dch -f} {&nf {D}} {&put}
  {&get -n} {&st} {&syn2} {&if -g -K 6} {&synch2} {&nf {D}} {&put}
  {buffer -c} {upsize {D}} {dnsize {D}} {stime -p}
}

# Hierarchy
# The partition is hardened on its own, so the top sees only its ports.
set synth_blackboxes {gpm_part}

# The TAP keeps its trst_n flops and the falling-edge tdo register.
set synth_async_modules {gpm_tap*}
