// Assertion control

// The design's assertions hold from the end of the first reset on. Before
// the first clock edge a registered reset can start high over any state,
// as a gate-level run from all ones shows, so they are off until then.
module llc_assert_control;
  initial begin
    $assertoff(0, llc_slice_tb.dut);
    @(posedge llc_slice_tb.rst_n);
    $asserton(0, llc_slice_tb.dut);
  end
endmodule

bind llc_slice_tb llc_assert_control u_assert_control ();
