// Memory BIST and cache clear control

module mz_bist_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // requests from the register block
  input  logic         bist_request,
  input  logic         clear_request,

  // BIST engines
  output logic         bist_start,
  input  logic [3:0]   slice_done,
  input  logic [15:0]  slice_fail,
  input  logic         cache_done,
  input  logic [4:0]   cache_fail,
  input  logic         table_done,
  input  logic         table_fail,

  // cache clearing
  output logic         clear_start,
  input  logic         clearing,

  // status
  output logic         bist_busy,
  output logic         clear_busy,
  output logic         bist_finished,
  output logic [21:0]  bist_result
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_SETTLE = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd2;
  localparam logic [1:0] STATE_CLEAR = 2'd3;

  logic [1:0] state;
  logic [3:0] settle_count;
  logic       all_done;
  logic       clear_pending;
  logic       clear_waiting;
  logic       clearing_seen;

  assign all_done  = (&slice_done) && cache_done && table_done;
  assign bist_busy = (state != STATE_IDLE);

  // Sequence a BIST run. The done flags of the engines are ignored for 16
  // cycles after the start, because a flag left high by the last run takes
  // up to six cycles through the corridors to fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      settle_count  <= '0;
      bist_start    <= 1'b0;
      bist_finished <= 1'b0;
      bist_result   <= '0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (bist_request) begin
            state        <= STATE_SETTLE;
            settle_count <= '0;
            bist_start   <= 1'b1;
          end
        end
        STATE_SETTLE: begin
          settle_count <= settle_count + 4'd1;
          if (settle_count == 4'd15) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (all_done) begin
            state       <= STATE_CLEAR;
            bist_result <= {table_fail, cache_fail, slice_fail};
          end
        end
        default: begin
          if (!clear_pending && !clear_waiting) begin
            state         <= STATE_IDLE;
            bist_finished <= 1'b1;
          end
        end
      endcase
    end
  end

  // Clear the cache tags after reset, after a base write and after BIST.
  // The wait ends only after the clearing flag has been seen high and then
  // low, so that the cache's own latency from the start pulse does not matter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_waiting <= 1'b0;
      clearing_seen <= 1'b0;
      clear_start   <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      if (clear_request || ((state == STATE_RUN) && all_done)) begin
        clear_pending <= 1'b1;
      end
      if (clear_pending && !clear_waiting && (state != STATE_SETTLE) && (state != STATE_RUN)) begin
        clear_pending <= clear_request;
        clear_waiting <= 1'b1;
        clearing_seen <= 1'b0;
        clear_start   <= 1'b1;
      end
      if (clear_waiting) begin
        if (clearing) begin
          clearing_seen <= 1'b1;
        end else if (clearing_seen) begin
          clear_waiting <= 1'b0;
        end
      end
    end
  end

  assign clear_busy = clear_pending || clear_waiting || clearing;

endmodule
