# ==============================================================================
# pdn_grid.tcl  Power grid definition, from the M1 rails to the M9 mesh
# ==============================================================================
#
# Sourced by flow/pdn.tcl, which builds the grid with pdngen. The V1 cut pitch
# between the M1 and M2 rails and the M5 strap pitch are set in
# flow/config.mk (PDN_V1_CUT_PITCH, PDN_M5_PITCH).

proc define_block_grid {} {
  set v1_pitch $::env(PDN_V1_CUT_PITCH)
  set m5_pitch $::env(PDN_M5_PITCH)
  # Core grid
  define_pdn_grid -name core -voltage_domains CORE -pins M9

  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
  # M8 and M9 carry the whole block from the bumps. At a 10.8 um pitch the drop
  # reached 2.40% on VDD at the clamp column and 2.92% on VSS beside the buffer
  # memories (run 13), where the nearest pads caught one M9 strap each. A pair
  # every 5.4 um puts two or three straps of its rail under every pad and halves
  # the mesh resistance. Wide M8 and M9 wires need 1.0 um of spacing, so 1.7 um
  # is the widest strap that this pitch allows.
  add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.4  -offset 1.0
  add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.4  -offset 1.0

  # The M1 and M2 rails lie on each other along every row. At the default pitch
  # their V1 arrays put a cut every 54 nm: 4,148,576 cuts, nine tenths of all V1
  # shapes the detailed router loads, and every router worker holds its copy of
  # them until its batch of workers ends. On run 19's global route database the
  # first route iteration held 14.7 GB per tenth of its workers with them and
  # 9.1 GB without (the route peaked at 41.4 to 43.1 GB). One cut every 0.54 um
  # leaves 277,902 cuts; a cell's rail current then runs at most 0.27 um along M1
  # to a cut, and the rails still meet the M5 straps through M2 as before.
  # The pitch is PDN_V1_CUT_PITCH.
  add_pdn_connect -grid core -layers {M1 M2} -cut_pitch [list $v1_pitch $v1_pitch]
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Default V6 arrays stand 34 nm apart and the deck wants 45
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  # Default V8 arrays break the GDS wire checks
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Macros
  # The SRAM supply pins run along M4 across the whole macro. The core M5 straps
  # cross every macro and take vias down to them.
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid macros -layers {M4 M5}

  # A strap that grazes a macro edge overlaps its M4 pins too little for a cut;
  # the straps across the macro carry the supply, as check_power_grid shows.
  suppress_message PDN 110
}
