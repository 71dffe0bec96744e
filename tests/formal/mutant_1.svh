// COMMON RESET
always_comb if (init) assume (!rst_n);

// MARCH
// The counter may differ only while the march is idle. The expected bit that it gives is
// followed down each owner's compare pipeline, where it is equal whenever the read strobe
// beside it is set.
always_comb assert ({gold.u_mbist.element_q[2], gold.u_mbist.element_q[0]} == {gate.u_mbist.element_q[2], gate.u_mbist.element_q[0]});
always_comb if (gold.u_mbist.running_q) assert (gold.u_mbist.element_q == gate.u_mbist.element_q);
always_comb if (gold.u_mbist.bist_read_enable) assert (gold.u_mbist.bist_expected == gate.u_mbist.bist_expected);

// Averager
always_comb if (gold.u_averager.bist_read_enable_q) assert (gold.u_averager.bist_expected_q == gate.u_averager.bist_expected_q);
always_comb if (gold.u_averager.bist_read_out_q) assert (gold.u_averager.bist_read_expected_q == gate.u_averager.bist_read_expected_q);
always_comb if (gold.u_averager.bist_check_q) assert (gold.u_averager.bist_check_expected_q == gate.u_averager.bist_check_expected_q);

// Code store
always_comb if (gold.u_code_store.bist_read_enable_q) assert (gold.u_code_store.bist_expected_q == gate.u_code_store.bist_expected_q);
always_comb if (gold.u_code_store.bist_read_out_q) assert (gold.u_code_store.bist_read_expected_q == gate.u_code_store.bist_read_expected_q);
always_comb if (gold.u_code_store.bist_check_q) assert (gold.u_code_store.bist_check_expected_q == gate.u_code_store.bist_check_expected_q);

// Trace store
always_comb if (gold.u_trace_store.bist_read_enable_q) assert (gold.u_trace_store.bist_expected_q == gate.u_trace_store.bist_expected_q);
always_comb if (gold.u_trace_store.bist_read_out_q) assert (gold.u_trace_store.bist_read_expected_q == gate.u_trace_store.bist_read_expected_q);
always_comb if (gold.u_trace_store.bist_check_q) assert (gold.u_trace_store.bist_check_expected_q == gate.u_trace_store.bist_check_expected_q);
