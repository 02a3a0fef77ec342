// Activity of the first partition in the locked bench's run, for the power
// estimate (flow/estimate.mk). The bench runs unchanged beneath this
// wrapper; the SAIF file that +saif= names holds u_path0's nets.
module estimate_tb;

  lpc_tb tb ();

  string saif;
  initial begin
    if (!$value$plusargs("saif=%s", saif)) saif = "activity.saif";
    $dumpfile(saif);
    $dumpvars(0, tb.dut.u_path0);
  end

endmodule
