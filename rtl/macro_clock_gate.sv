// Clock gate in front of a checkpoint macro's clock pin
module macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The x8 gate drives the 25 fF macro pin within a few ps of the tree's BUFx12.
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
