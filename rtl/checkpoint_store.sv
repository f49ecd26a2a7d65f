// Checkpoint ring, its liveness and the eight checkpoint SRAM banks
module checkpoint_store (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             br_redirect_valid,
  input  logic [5:0]       br_redirect_ckpt,
  input  logic             br_release_valid,
  input  logic [5:0]       br_release_ckpt,
  output logic             br_ckpt_valid,
  output logic [5:0]       br_ckpt_id,
  input  logic             load_enable,            // a checkpoint step is in the allocate stage
  input  logic             take,                   // that step allocates
  input  logic [5:0]       checkpoint_threshold,
  input  logic [3:0]       checkpoint_enables,
  input  logic [3:0][63:0] checkpoint_free,        // free vectors and queues before the step
  input  logic [31:1][7:0] checkpoint_map,         // dispatch stage
  input  logic [3:0][63:0] checkpoint_used,        // dispatch stage, tags taken up to the branch
  output logic             redirect,               // obeyed redirect, from the port
  output logic             restore,
  output logic [6:0]       sequence_value,
  output logic [6:0]       sequence_hold,          // next sequence unless this cycle advances it
  output logic             sequence_step,          // the sequence advances at the end of this cycle
  output logic [6:0]       redirect_sequence,
  output logic             ring_full,
  output logic [31:1][7:0] restore_map,
  output logic [5:0]       restore_threshold,
  output logic [3:0]       restore_enables,
  output logic [3:0][63:0] restore_free
);

  logic [63:0] taken;
  logic [63:0] live;
  logic        release_valid;
  logic [5:0]  release_id;
  logic        release_applied;
  logic [63:0] release_mask;
  logic [63:0] live_now;
  logic [63:0] ended;
  logic [63:0] ended_mask;
  logic [63:0] at_or_after_redirect;
  logic [63:0] before_sequence;
  logic        ring_wraps;
  logic [6:0]  advanced_sequence;
  logic [5:0]  write_id;
  logic        write_now;
  logic        announce;

  // RELEASE
  // A release is applied one cycle after the port, and only to an ID that
  // was live in its own cycle (live now, and not announced just now).
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= br_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_id <= br_release_ckpt;
  end

  assign release_applied = release_valid & live[release_id] & ~(br_ckpt_valid & (br_ckpt_id == release_id));
  assign release_mask    = {63'd0, release_applied} << release_id;
  assign ring_full       = taken[sequence_value[5:0]] & ~release_mask[sequence_value[5:0]];

  // REDIRECT
  // The raw redirect is checked against liveness in its own cycle. It ends
  // its ID and every younger one, up to the sequence.
  assign redirect = br_redirect_valid & live_now[br_redirect_ckpt];

  for (genvar i = 0; i < 64; i++) begin : gen_range
    assign at_or_after_redirect[i] = 6'(i) >= br_redirect_ckpt;
    assign before_sequence[i]      = 6'(i) < sequence_value[5:0];
  end

  assign ring_wraps        = br_redirect_ckpt >= sequence_value[5:0];
  assign ended             = ring_wraps ? (at_or_after_redirect | before_sequence) : (at_or_after_redirect & before_sequence);
  assign ended_mask        = redirect ? ended : 64'd0;
  assign redirect_sequence = {sequence_value[6] ^ ring_wraps, br_redirect_ckpt};
  assign advanced_sequence = sequence_value + 7'(take);
  assign sequence_hold     = reset ? 7'd0 : (redirect ? redirect_sequence : sequence_value);
  assign sequence_step     = ~reset & ~redirect & take;

  // SEQUENCE AND RING
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_value <= 7'd0;
    end else if (redirect) begin
      sequence_value <= redirect_sequence;
    end else begin
      sequence_value <= advanced_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= '0;
      live  <= '0;
    end else begin
      taken <= (taken & ~release_mask & ~ended_mask) | ({63'd0, take & ~redirect} << sequence_value[5:0]);
      live  <= (live & ~release_mask & ~ended_mask) | ({63'd0, announce} << write_id);
    end
  end

  // LIVE AFTER RELEASE
  // The live vector less the release applied in the cycle is registered
  // one cycle ahead, so the redirect check behind the raw port is a single
  // select. The release check is repeated on the next-cycle values.
  logic        release_valid_next;
  logic        release_live_next;
  logic        release_announced_next;
  logic        release_ended;
  logic        release_applied_next;
  logic [63:0] live_next;

  assign live_next              = reset ? 64'd0 : (live & ~release_mask & ~ended_mask) | ({63'd0, announce} << write_id);
  assign release_valid_next     = ~reset & br_release_valid;
  assign release_ended          = ring_wraps ? ((br_release_ckpt >= br_redirect_ckpt) | (br_release_ckpt < sequence_value[5:0]))
                                             : ((br_release_ckpt >= br_redirect_ckpt) & (br_release_ckpt < sequence_value[5:0]));
  assign release_announced_next = announce & (write_id == br_release_ckpt);
  assign release_live_next      = ~reset & ((live_now[br_release_ckpt] & ~(redirect & release_ended)) | release_announced_next);
  assign release_applied_next   = release_valid_next & release_live_next & ~(~port_reset & release_announced_next);

  always_ff @(posedge clk) begin
    live_now <= live_next & ~({63'd0, release_applied_next} << br_release_ckpt);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      restore <= 1'b0;
    end else begin
      restore <= redirect;
    end
  end

  // CHECKPOINT REGISTER
  // Only what steering does not decide is registered in the allocate stage.
  // The words are completed in front of the macros in the write cycle.
  logic              checkpoint_clk;
  logic [3:0][63:1]  free_data;
  logic [3:0]        enables_data;
  logic [5:0]        threshold_data;
  logic [7:0][63:0]  checkpoint_data;
  logic [7:0][63:0]  read_word;
  logic [31:0][7:0]  map_fields;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (load_enable),
    .scan_en   (scan_en),
    .gated_clk (checkpoint_clk)
  );

  always_ff @(posedge checkpoint_clk) begin
    for (int c = 0; c < 4; c++) begin
      free_data[c] <= checkpoint_free[c][63:1];
    end
    enables_data   <= checkpoint_enables;
    threshold_data <= checkpoint_threshold;
  end

  // CHECKPOINT WORDS
  assign map_fields = {checkpoint_map, {2'b00, threshold_data}};

  for (genvar m = 0; m < 4; m++) begin : gen_map_word
    assign checkpoint_data[m] = map_fields[8 * m +: 8];
  end

  for (genvar c = 0; c < 4; c++) begin : gen_free_word
    assign checkpoint_data[4 + c] = {free_data[c] & ~checkpoint_used[c][63:1], enables_data[c]};
  end

  // The write of a flushed group is dropped together with its announcement.
  // A restore follows every obeyed redirect, so the flush is applied to the
  // registered write flag and no restore term sits before the macro pins.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_now <= 1'b0;
    end else begin
      write_now <= take & ~redirect;
    end
  end

  always_ff @(posedge clk) begin
    write_id <= sequence_value[5:0];
  end

  // ANNOUNCEMENT
  assign announce = write_now & ~redirect;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      br_ckpt_valid <= 1'b0;
    end else begin
      br_ckpt_valid <= announce;
    end
  end

  always_ff @(posedge clk) begin
    if (announce) begin
      br_ckpt_id <= write_id;
    end
  end

  // SRAM BANKS
  // A live redirect reads its checkpoint and drops a write of the same cycle.
  // The clock enable leaves out the liveness check, so the 64-way live
  // select stays off the gates' enable path.
  logic       bank_clock_enable;
  logic       bank_enable;
  logic       bank_write;
  logic [5:0] bank_address;

  assign bank_clock_enable = br_redirect_valid | write_now;
  assign bank_enable       = redirect | write_now;
  assign bank_write        = announce;
  assign bank_address      = (redirect | ~write_now) ? br_redirect_ckpt : write_id;

  for (genvar m = 0; m < 8; m++) begin : gen_bank
    checkpoint_sram u_sram (
      .clk          (clk),
      .clock_enable (bank_clock_enable),
      .scan_en      (scan_en),
      .chip_enable  (bank_enable),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (checkpoint_data[m]),
      .read_data    (read_word[m])
    );
  end

  // RESTORE DATA
  logic [31:0][7:0] restored_fields;

  assign restored_fields   = {read_word[3], read_word[2], read_word[1], read_word[0]};
  assign restore_map       = restored_fields[31:1];
  assign restore_threshold = restored_fields[0][5:0];

  for (genvar c = 0; c < 4; c++) begin : gen_restore_free
    assign restore_enables[c] = read_word[4 + c][0];
    assign restore_free[c]    = {read_word[4 + c][63:1], 1'b0};
  end

endmodule
