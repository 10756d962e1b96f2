// =============================================================================
// replay_mux.sv : input register or replay read onto the distribution bus
// =============================================================================

module replay_mux
  import gemm_pkg::*;
(
  // input register
  input  logic                 captured,
  input  logic                 captured_beat,
  input  logic                 captured_half,
  input  logic [5:0]           captured_slot,
  input  logic [ACT_W-1:0]     captured_data,

  // replay read register
  input  logic                 read_valid,
  input  logic                 read_beat,
  input  logic                 read_half,
  input  logic [5:0]           read_slot,
  input  logic [TILES*TILE_ACT_W-1:0] element_data,
  input  logic [TILES*SCALE_W-1:0] scale_data,

  // distribution bus
  output logic                 dist_act_valid,
  output logic                 dist_act_phase,
  output logic                 dist_act_first,
  output logic [ACT_W-1:0]     dist_act_data,
  output logic                 dist_half,
  output logic                 dist_replayed
);

  localparam int SCALE_LSB = TILES * 128;

  logic [5:0]  slot;
  logic [31:0] read_scales;

  assign read_scales = read_beat ? scale_data[63:32] : scale_data[31:0];

  assign dist_act_valid = captured | read_valid;
  assign dist_replayed = read_valid;
  assign dist_act_phase = read_valid ? read_beat : captured_beat;
  assign dist_half = read_valid ? read_half : captured_half;
  assign slot = read_valid ? read_slot : captured_slot;
  assign dist_act_first = slot == 6'd0;

  assign dist_act_data[SCALE_LSB-1:0] = read_valid ? element_data : captured_data[SCALE_LSB-1:0];
  assign dist_act_data[ACT_W-1:SCALE_LSB] = read_valid ? read_scales : captured_data[ACT_W-1:SCALE_LSB];

endmodule
