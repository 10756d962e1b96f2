// =============================================================================
// ring_registers.sv : ring register map, writes and reads
// =============================================================================

module ring_registers
  import gemm_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        access,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  output logic [3:0]  miss_limit,
  output logic        inject_persistent,
  output logic [2:0]  inject_tile,
  output logic [2:0]  inject_sum,
  output logic [5:0]  inject_bit,
  output logic        clear_command,
  output logic        once_command,
  input  logic        fault_flag,
  input  logic        replay_active,
  input  logic [3:0]  consecutive_misses,
  input  logic [15:0] miss_count,
  input  logic [15:0] replay_count
);

  logic write_limit;
  logic write_inject;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  assign write_limit   = access && write && (address == REG_MISS_LIMIT);
  assign write_inject  = access && write && (address == REG_INJECT);
  assign clear_command = access && write && (address == REG_CONTROL) && write_data[0];
  assign once_command  = write_inject && write_data[14];

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      miss_limit <= 4'd3;
    end else if (write_limit) begin
      miss_limit <= write_data[3:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      inject_persistent <= 1'b0;
      inject_tile       <= 3'd0;
      inject_sum        <= 3'd0;
      inject_bit        <= 6'd0;
    end else if (write_inject) begin
      inject_persistent <= write_data[15];
      inject_tile       <= write_data[13:11];
      inject_sum        <= write_data[10:8];
      inject_bit        <= write_data[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------
  always_comb begin
    case (address)
      REG_IDENTITY:   read_data = {REVISION, 4'd0, 4'(COLUMNS)};
      REG_MISS_LIMIT: read_data = {12'd0, miss_limit};
      REG_INJECT:     read_data = {inject_persistent, 1'b0, inject_tile, inject_sum, 2'd0, inject_bit};
      REG_STATUS:     read_data = {8'd0, consecutive_misses, 2'd0, replay_active, fault_flag};
      REG_MISSES:     read_data = miss_count;
      REG_REPLAYS:    read_data = replay_count;
      default:        read_data = 16'd0;
    endcase
  end

endmodule
