// =============================================================================
// config_transfer.sv : ring registers to the clk domain
// =============================================================================

module config_transfer (
  input  logic       ring_clk,
  input  logic       ring_reset_n,
  input  logic [3:0] miss_limit,
  input  logic       inject_persistent,
  input  logic [2:0] inject_tile,
  input  logic [2:0] inject_sum,
  input  logic [5:0] inject_bit,
  input  logic       clear_command,
  input  logic       once_command,
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  output logic       cfg_valid,
  output logic [3:0] cfg_miss_limit,
  output logic       cfg_clear_flag,
  output logic       cfg_inject_persistent,
  output logic       cfg_inject_once,
  output logic [2:0] cfg_inject_tile,
  output logic [2:0] cfg_inject_sum,
  output logic [5:0] cfg_inject_bit,
  output logic       status_load,
  output logic       status_take
);

  logic [1:0]  clear_pending;
  logic [1:0]  once_pending;
  logic        fresh;
  logic        request;
  logic        acknowledge_sync;
  logic        load;
  logic        clear_flip;
  logic        once_flip;
  logic [19:0] next_word;
  logic [19:0] held_word;
  logic        hold_clk;
  logic        request_sync;
  logic        acknowledge;
  logic        arrival;
  logic        capture;
  logic        capture_clk;
  logic        clear_toggle;
  logic        once_toggle;
  logic        fresh_word;
  logic        first_word;
  logic        arrived;
  logic        adopt;
  logic        clear_seen;
  logic        once_seen;

  // ---------------------------------------------------------------------------
  // Ring side: command queues
  // ---------------------------------------------------------------------------
  // The clk side sees only the change of a toggle between two words, so a
  // word carries at most one command of each kind and the rest wait here.
  // A fourth command written while three wait is merged with them.
  assign load       = ring_reset_n && (request == acknowledge_sync);
  assign clear_flip = load && !fresh && (clear_pending != 2'd0);
  assign once_flip  = load && !fresh && (once_pending != 2'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      clear_pending <= 2'd0;
    end else if (clear_command && !clear_flip && (clear_pending != 2'd3)) begin
      clear_pending <= clear_pending + 2'd1;
    end else if (clear_flip && !clear_command) begin
      clear_pending <= clear_pending - 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      once_pending <= 2'd0;
    end else if (once_command && !once_flip && (once_pending != 2'd3)) begin
      once_pending <= once_pending + 2'd1;
    end else if (once_flip && !once_command) begin
      once_pending <= once_pending - 2'd1;
    end
  end

  // first word after a ring reset
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      fresh <= 1'b1;
    end else if (load) begin
      fresh <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring side: holding register and request
  // ---------------------------------------------------------------------------
  // The holding register has no reset, so a fresh word starts the toggles
  // from zero. The clk side adopts them without acting.
  assign next_word = {fresh,
                      !fresh && (held_word[18] ^ clear_flip),
                      !fresh && (held_word[17] ^ once_flip),
                      inject_persistent,
                      inject_tile,
                      inject_sum,
                      inject_bit,
                      miss_limit};

  clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_word <= next_word;
  end

  // A ring reset that meets an open request with the request at 1 leaves a
  // pulse that the clk side may still answer. The reset must outlast that
  // answer, which sets the minimum length of ring_rst_n.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= request ^ load;
    end
  end

  // no status answer to the first word after a reset
  assign status_take = load && !fresh;

  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // clk side: capture
  // ---------------------------------------------------------------------------
  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The acknowledge follows the request through rst as well, so the ring side
  // keeps cycling and takes status words during rst.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign arrival     = request_sync != acknowledge;
  assign capture     = arrival && !rst;
  assign status_load = arrival;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      cfg_miss_limit        <= 4'd3;
      cfg_inject_persistent <= 1'b0;
      cfg_inject_tile       <= 3'd0;
      cfg_inject_sum        <= 3'd0;
      cfg_inject_bit        <= 6'd0;
      clear_toggle          <= 1'b0;
      once_toggle           <= 1'b0;
      fresh_word            <= 1'b0;
      first_word            <= 1'b1;
    end else begin
      cfg_miss_limit        <= held_word[3:0];
      cfg_inject_bit        <= held_word[9:4];
      cfg_inject_sum        <= held_word[12:10];
      cfg_inject_tile       <= held_word[15:13];
      cfg_inject_persistent <= held_word[16];
      once_toggle           <= held_word[17];
      clear_toggle          <= held_word[18];
      fresh_word            <= held_word[19];
      first_word            <= !cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      arrived   <= 1'b0;
    end else begin
      cfg_valid <= cfg_valid | capture;
      arrived   <= capture;
    end
  end

  // ---------------------------------------------------------------------------
  // clk side: one-shot commands
  // ---------------------------------------------------------------------------
  assign adopt = fresh_word || first_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_clear_flag  <= 1'b0;
      cfg_inject_once <= 1'b0;
    end else begin
      cfg_clear_flag  <= arrived && !adopt && (clear_toggle != clear_seen);
      cfg_inject_once <= arrived && !adopt && (once_toggle != once_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      clear_seen <= clear_toggle;
      once_seen  <= once_toggle;
    end
  end

endmodule
