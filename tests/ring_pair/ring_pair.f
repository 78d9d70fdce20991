// ============================================================================
// ring_pair.f  Bench and models of the two-copy ring check
// ============================================================================
sim/fakeram_256x128.v
sim/fakeram_256x64.v
sim/cells/AND2x2_ASAP7_75t_R.v
sim/cells/ICGx1_ASAP7_75t_R.v
tests/ring_pair/oec_ring_pair_tb.sv
