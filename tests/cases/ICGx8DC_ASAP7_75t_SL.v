// Simulation model of the kit clock gate (the SLVT twin of ICGx8DC_ASAP7_75t_L), whose latch Liberty gives only as a statetable.
module ICGx8DC_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
