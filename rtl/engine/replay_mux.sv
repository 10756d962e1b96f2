// =============================================================================
// replay_mux.sv : input register or replay read onto the distribution bus
// =============================================================================

module replay_mux
  import gemm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // input register
  input  logic                        captured,
  input  logic                        captured_beat,
  input  logic                        captured_half,
  input  logic [5:0]                  captured_slot,
  input  logic [ACT_W-1:0]            captured_data,

  // replay read register
  input  logic                        read_enable,
  input  logic                        read_valid,
  input  logic                        read_beat,
  input  logic                        read_half,
  input  logic [5:0]                  read_slot,
  input  logic [TILES*TILE_ACT_W-1:0] element_data,
  input  logic [TILES*SCALE_W-1:0]    scale_data,

  // distribution bus
  output logic                        dist_act_valid,
  output logic                        dist_act_phase,
  output logic                        dist_act_first,
  output logic [ACT_W-1:0]            dist_act_data,
  output logic                        dist_half,
  output logic                        dist_replayed
);

  localparam int SCALE_LSB = TILES * TILE_ACT_W;

  logic [5:0]  slot;
  logic [31:0] read_scales;

  // ---------------------------------------------------------------------------
  // Select copies
  // ---------------------------------------------------------------------------
  // Each tile's slice and the scales get their own copy of read_valid, loaded
  // from the same read_enable, to split a fanout of over a thousand selects.
  // Every copy has its own process marked keep, because Yosys merges equal
  // bits of one register, and equal registers without the mark.
  logic [TILES-1:0] slice_select;
  logic             scale_select;

  for (genvar t = 0; t < TILES; t++) begin : g_slice_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        slice_select[t] <= 1'b0;
      end else begin
        slice_select[t] <= read_enable;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_select <= 1'b0;
    end else begin
      scale_select <= read_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Row control
  // ---------------------------------------------------------------------------
  assign dist_act_valid = captured | read_valid;
  assign dist_replayed = read_valid;
  assign dist_act_phase = read_valid ? read_beat : captured_beat;
  assign dist_half = read_valid ? read_half : captured_half;
  assign slot = read_valid ? read_slot : captured_slot;
  assign dist_act_first = slot == 6'd0;

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------
  for (genvar t = 0; t < TILES; t++) begin : g_slice
    assign dist_act_data[TILE_ACT_W*t +: TILE_ACT_W] = slice_select[t] ? element_data[TILE_ACT_W*t +: TILE_ACT_W]
                                                                       : captured_data[TILE_ACT_W*t +: TILE_ACT_W];
  end

  assign read_scales = read_beat ? scale_data[63:32] : scale_data[31:0];
  assign dist_act_data[ACT_W-1:SCALE_LSB] = scale_select ? read_scales : captured_data[ACT_W-1:SCALE_LSB];

endmodule
