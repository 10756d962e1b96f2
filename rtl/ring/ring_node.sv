// =============================================================================
// ring_node.sv : register ring node and clock-domain transfers
// =============================================================================

module ring_node
  import gemm_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] ring_in,
  output logic [31:0] ring_out,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        cfg_valid,
  output logic [3:0]  cfg_miss_limit,
  output logic        cfg_clear_flag,
  output logic        cfg_inject_persistent,
  output logic        cfg_inject_once,
  output logic [2:0]  cfg_inject_tile,
  output logic [2:0]  cfg_inject_sum,
  output logic [5:0]  cfg_inject_bit,
  input  logic        sts_fault_flag,
  input  logic        sts_replay_active,
  input  logic [3:0]  sts_consecutive_misses,
  input  logic [15:0] sts_miss_count,
  input  logic [15:0] sts_replay_count
);

  logic             ring_reset_n;
  logic             in_valid;
  logic             in_write;
  logic [HOP_W-1:0] in_hop;
  logic [4:0]       in_address;
  logic [15:0]      in_data;
  logic             access;
  logic [15:0]      read_data;
  logic             out_valid;
  logic             out_write;
  logic [HOP_W-1:0] out_hop;
  logic [4:0]       out_address;
  logic [15:0]      out_data;
  logic [3:0]       miss_limit;
  logic             inject_persistent;
  logic [2:0]       inject_tile;
  logic [2:0]       inject_sum;
  logic [5:0]       inject_bit;
  logic             clear_command;
  logic             once_command;
  logic             fault_flag;
  logic             replay_active;
  logic [3:0]       consecutive_misses;
  logic [15:0]      miss_count;
  logic [15:0]      replay_count;
  logic             status_load;
  logic             status_take;

  // ---------------------------------------------------------------------------
  // Ring reset
  // ---------------------------------------------------------------------------
  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .arst_n     (ring_rst_n),
    .rst_n_sync (ring_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------
  assign in_valid   = ring_in[31];
  assign in_write   = ring_in[30];
  assign in_hop     = ring_in[29:21];
  assign in_address = ring_in[20:16];
  assign in_data    = ring_in[15:0];
  assign access     = in_valid && (in_hop == '0);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  ring_registers u_registers (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .access             (access),
    .write              (in_write),
    .address            (in_address),
    .write_data         (in_data),
    .read_data          (read_data),
    .miss_limit         (miss_limit),
    .inject_persistent  (inject_persistent),
    .inject_tile        (inject_tile),
    .inject_sum         (inject_sum),
    .inject_bit         (inject_bit),
    .clear_command      (clear_command),
    .once_command       (once_command),
    .fault_flag         (fault_flag),
    .replay_active      (replay_active),
    .consecutive_misses (consecutive_misses),
    .miss_count         (miss_count),
    .replay_count       (replay_count)
  );

  // ---------------------------------------------------------------------------
  // Frame register
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_write   <= in_write;
    out_address <= in_address;
    if (access) begin
      out_hop <= HOP_TAKEN;
    end else if (in_valid) begin
      out_hop <= in_hop - 1'b1;
    end else begin
      out_hop <= in_hop;
    end
    if (access && !in_write) begin
      out_data <= read_data;
    end else begin
      out_data <= in_data;
    end
  end

  // Valid falls with the asynchronous assertion of the ring reset, ahead of
  // the next ring_clk edge.
  assign ring_out = {out_valid & ring_reset_n, out_write, out_hop, out_address, out_data};

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------
  config_transfer u_config (
    .ring_clk              (ring_clk),
    .ring_reset_n          (ring_reset_n),
    .miss_limit            (miss_limit),
    .inject_persistent     (inject_persistent),
    .inject_tile           (inject_tile),
    .inject_sum            (inject_sum),
    .inject_bit            (inject_bit),
    .clear_command         (clear_command),
    .once_command          (once_command),
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .cfg_valid             (cfg_valid),
    .cfg_miss_limit        (cfg_miss_limit),
    .cfg_clear_flag        (cfg_clear_flag),
    .cfg_inject_persistent (cfg_inject_persistent),
    .cfg_inject_once       (cfg_inject_once),
    .cfg_inject_tile       (cfg_inject_tile),
    .cfg_inject_sum        (cfg_inject_sum),
    .cfg_inject_bit        (cfg_inject_bit),
    .status_load           (status_load),
    .status_take           (status_take)
  );

  status_transfer u_status (
    .clk                    (clk),
    .scan_en                (scan_en),
    .status_load            (status_load),
    .sts_fault_flag         (sts_fault_flag),
    .sts_replay_active      (sts_replay_active),
    .sts_consecutive_misses (sts_consecutive_misses),
    .sts_miss_count         (sts_miss_count),
    .sts_replay_count       (sts_replay_count),
    .ring_clk               (ring_clk),
    .ring_reset_n           (ring_reset_n),
    .status_take            (status_take),
    .fault_flag             (fault_flag),
    .replay_active          (replay_active),
    .consecutive_misses     (consecutive_misses),
    .miss_count             (miss_count),
    .replay_count           (replay_count)
  );

endmodule
