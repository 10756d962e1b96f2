// =============================================================================
// replay_buffer.sv : element and scale SRAMs holding two output blocks
// =============================================================================

module replay_buffer
  import gemm_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,

  // write from the input register
  input  logic                    write_enable,
  input  logic                    write_beat,
  input  logic                    write_half,
  input  logic [5:0]              write_slot,
  input  logic [ACT_W-1:0]        write_data,

  // replay read
  input  logic                    read_enable,
  input  logic                    read_beat,
  input  logic                    read_half,
  input  logic [5:0]              read_slot,
  output logic [TILES*TILE_ACT_W-1:0]    element_data,
  output logic [TILES*SCALE_W-1:0]    scale_data
);

  localparam int SCALE_LSB = TILES * 128;

  logic [7:0]  element_address;
  logic [6:0]  scale_address;
  logic        scale_enable;
  logic        scale_write;
  logic [31:0] first_scales;
  logic        first_clk;

  // ---------------------------------------------------------------------------
  // Addresses
  // ---------------------------------------------------------------------------
  // Reads happen only while input is stopped, after the last write.
  assign element_address = write_enable ? {write_half, write_slot, write_beat}
                                        : {read_half, read_slot, read_beat};
  assign scale_address = write_enable ? {write_half, write_slot} : {read_half, read_slot};

  // ---------------------------------------------------------------------------
  // Element SRAMs, one per tile
  // ---------------------------------------------------------------------------
  for (genvar t = 0; t < TILES; t++) begin : g_element
    sram_element u_sram (
      .clk        (clk),
      .enable     (write_enable | read_enable),
      .write      (write_enable),
      .address    (element_address),
      .write_data (write_data[TILE_ACT_W*t +: TILE_ACT_W]),
      .read_data  (element_data[TILE_ACT_W*t +: TILE_ACT_W])
    );
  end

  // ---------------------------------------------------------------------------
  // Scale SRAM
  // ---------------------------------------------------------------------------
  // Beat 0's four scales wait for beat 1, and the row's eight go in one word.
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (write_enable & ~write_beat),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_scales <= write_data[SCALE_LSB +: 32];
  end

  // The scale word is read on both beats of a replayed row, because the
  // SRAM's output is unknown after a cycle without a read.
  assign scale_write = write_enable & write_beat;
  assign scale_enable = scale_write | read_enable;

  sram_scale u_scale_sram (
    .clk        (clk),
    .enable     (scale_enable),
    .write      (scale_write),
    .address    (scale_address),
    .write_data ({write_data[SCALE_LSB +: 32], first_scales}),
    .read_data  (scale_data)
  );

endmodule
