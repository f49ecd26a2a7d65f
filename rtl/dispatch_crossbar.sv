// Packs each cluster's micro-ops into its lanes and drives the ports
module dispatch_crossbar (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 port_reset,
  input  logic                 flush,          // obeyed redirect, from the port
  input  logic                 restore,
  input  logic [5:0]           slot_valid,
  input  logic [5:0][1:0]      slot_cluster,
  input  logic [5:0][62:0]     slot_uop,
  output logic [3:0][2:0]      lane_valid,
  output logic [3:0][2:0][63:0] lane_uop
);

  logic [5:0][1:0]      slot_lane;
  logic [3:0][2:0][5:0] lane_select;
  logic [3:0][2:0]      lane_fill;
  logic [3:0][2:0]      lane_load;

  // LANE ORDER
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      slot_lane[s] = 2'd0;
      for (int u = 0; u < s; u++) begin
        slot_lane[s] = slot_lane[s] + 2'(slot_valid[u] & (slot_cluster[u] == slot_cluster[s]));
      end
    end
  end

  // OUTPUT FLOPS
  // Lanes load only with a micro-op, so an idle lane holds its last one. A flush, restore or port
  // reset clears the valids, so the micro-ops of that cycle must not load either.
  for (genvar c = 0; c < 4; c++) begin : gen_cluster
    for (genvar l = 0; l < 3; l++) begin : gen_lane
      logic        lane_clk;
      logic [62:0] selected_uop;
      logic [62:0] uop;

      for (genvar s = 0; s < 6; s++) begin : gen_slot
        assign lane_select[c][l][s] = slot_valid[s] & (slot_cluster[s] == 2'(c)) & (slot_lane[s] == 2'(l));
      end

      assign lane_fill[c][l] = |lane_select[c][l];
      assign lane_load[c][l] = lane_fill[c][l] & ~(port_reset | flush | restore);

      always_comb begin
        selected_uop = '0;
        for (int s = 0; s < 6; s++) begin
          selected_uop = selected_uop | ({63{lane_select[c][l][s]}} & slot_uop[s]);
        end
      end

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (lane_load[c][l]),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        uop <= selected_uop;
      end

      assign lane_uop[c][l] = {1'b0, uop};
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset | flush | restore) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_fill;
    end
  end

endmodule
