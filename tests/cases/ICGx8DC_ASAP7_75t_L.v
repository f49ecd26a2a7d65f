// Simulation model of the kit clock gate, whose latch Liberty gives only as a statetable.
module ICGx8DC_ASAP7_75t_L (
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
