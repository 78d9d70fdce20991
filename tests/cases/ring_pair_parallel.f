// ============================================================================
// ring_pair_parallel.f  Both copies fed by the master in parallel
// ============================================================================
+define+RING_PAIR_PARALLEL
