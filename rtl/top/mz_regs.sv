// Core registers

module mz_regs (
  input  logic         clk,
  input  logic         rst_n,

  // access from the register port crossing
  input  logic         access,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,

  // control
  output logic         run_enable,
  output logic [47:0]  base,
  output logic         bist_request,
  output logic         clear_request,
  output logic         hold_request,

  // state
  input  logic         query_active,
  input  logic         clear_busy,
  input  logic         bist_busy,
  input  logic         bist_finished,
  input  logic [21:0]  bist_result,

  // statistics pulses and values
  input  logic         stat_accepted,
  input  logic [3:0]   stat_merge,
  input  logic [31:0]  stat_merge_max,
  input  logic         stat_hit,
  input  logic         stat_miss,
  input  logic         stat_axi_error,
  input  logic         stat_dropped
);

  localparam logic [7:0] ADDRESS_CTRL       = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h05;
  localparam logic [7:0] ADDRESS_BASE_LO    = 8'h06;
  localparam logic [7:0] ADDRESS_BASE_HI    = 8'h07;
  localparam logic [7:0] ADDRESS_BIST_FAIL  = 8'h08;
  localparam logic [7:0] ADDRESS_DISTANCES  = 8'h10;
  localparam logic [7:0] ADDRESS_MERGES     = 8'h11;
  localparam logic [7:0] ADDRESS_HITS       = 8'h12;
  localparam logic [7:0] ADDRESS_MISSES     = 8'h13;
  localparam logic [7:0] ADDRESS_DROPPED    = 8'h14;
  localparam logic [7:0] ADDRESS_AXI_ERRORS = 8'h15;
  localparam logic [7:0] ADDRESS_MERGE_MAX  = 8'h16;

  // Decode writes
  logic write_ctrl;
  logic write_base;
  logic base_taken;
  logic bist_taken;

  assign write_ctrl = access && access_write && (access_address == ADDRESS_CTRL);
  assign write_base = access && access_write && ((access_address == ADDRESS_BASE_LO) || (access_address == ADDRESS_BASE_HI));
  assign base_taken = write_base && !query_active;
  assign bist_taken = write_ctrl && access_wdata[1] && !run_enable && !query_active && !clear_busy && !bist_busy;

  // Hold commands from the write that takes a base or a BIST start until the BIST control shows it busy
  assign hold_request = base_taken || bist_taken || clear_request || bist_request;

  // Control, base and refusal flags
  logic [31:7] base_low;
  logic [15:0] base_high;
  logic        base_refused;
  logic        bist_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_enable    <= 1'b0;
      base_low      <= '0;
      base_high     <= '0;
      base_refused  <= 1'b0;
      bist_refused  <= 1'b0;
      bist_request  <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      bist_request  <= bist_taken;
      clear_request <= base_taken;
      if (write_ctrl) begin
        run_enable   <= access_wdata[0];
        base_refused <= 1'b0;
        bist_refused <= access_wdata[1] && !bist_taken;
      end
      if (write_base && !base_taken) begin
        base_refused <= 1'b1;
      end
      if (base_taken && (access_address == ADDRESS_BASE_LO)) begin
        base_low <= access_wdata[31:7];
      end
      if (base_taken && (access_address == ADDRESS_BASE_HI)) begin
        base_high <= access_wdata[15:0];
      end
    end
  end

  assign base = {base_high, base_low, 7'b0};

  // Register the statistics pulses
  logic       accepted_pulse;
  logic [2:0] merge_count;
  logic       hit_pulse;
  logic       miss_pulse;
  logic       axi_error_pulse;
  logic       dropped_pulse;
  logic [7:0] merge_max_low;
  logic [7:0] merge_max_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_pulse  <= 1'b0;
      merge_count     <= '0;
      hit_pulse       <= 1'b0;
      miss_pulse      <= 1'b0;
      axi_error_pulse <= 1'b0;
      dropped_pulse   <= 1'b0;
      merge_max_low   <= '0;
      merge_max_high  <= '0;
    end else begin
      accepted_pulse  <= stat_accepted;
      merge_count     <= 3'(stat_merge[0]) + 3'(stat_merge[1]) + 3'(stat_merge[2]) + 3'(stat_merge[3]);
      hit_pulse       <= stat_hit;
      miss_pulse      <= stat_miss;
      axi_error_pulse <= stat_axi_error;
      dropped_pulse   <= stat_dropped;
      merge_max_low   <= (stat_merge_max[7:0] > stat_merge_max[15:8]) ? stat_merge_max[7:0] : stat_merge_max[15:8];
      merge_max_high  <= (stat_merge_max[23:16] > stat_merge_max[31:24]) ? stat_merge_max[23:16] : stat_merge_max[31:24];
    end
  end

  // Add a step to a counter, with the upper half selected by the carry of the lower
  function automatic logic [31:0] count_up(input logic [31:0] value, input logic [3:0] step);
    logic [16:0] low;
    low      = {1'b0, value[15:0]} + {13'b0, step};
    count_up = {low[16] ? value[31:16] + 16'd1 : value[31:16], low[15:0]};
  endfunction

  // Counters
  logic [31:0] distances;
  logic [31:0] merges;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] dropped;
  logic [31:0] axi_errors;
  logic [7:0]  merge_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distances  <= '0;
      merges     <= '0;
      hits       <= '0;
      misses     <= '0;
      dropped    <= '0;
      axi_errors <= '0;
      merge_max  <= '0;
    end else begin
      if (accepted_pulse) begin
        distances <= count_up(distances, 4'd8);
      end
      merges <= count_up(merges, {1'b0, merge_count});
      if (hit_pulse) begin
        hits <= count_up(hits, 4'd1);
      end
      if (miss_pulse) begin
        misses <= count_up(misses, 4'd1);
      end
      if (dropped_pulse) begin
        dropped <= count_up(dropped, 4'd1);
      end
      if (axi_error_pulse) begin
        axi_errors <= count_up(axi_errors, 4'd1);
      end
      merge_max <= (merge_max_low > merge_max_high) ? merge_max_low : merge_max_high;
    end
  end

  // Read multiplexer
  logic [5:0] status;

  assign status = {bist_refused, base_refused, bist_finished, bist_busy, clear_busy, query_active};

  always_comb begin
    case (access_address)
      ADDRESS_CTRL:       access_rdata = {31'b0, run_enable};
      ADDRESS_STATUS:     access_rdata = {26'b0, status};
      ADDRESS_BASE_LO:    access_rdata = {base_low, 7'b0};
      ADDRESS_BASE_HI:    access_rdata = {16'b0, base_high};
      ADDRESS_BIST_FAIL:  access_rdata = {10'b0, bist_result};
      ADDRESS_DISTANCES:  access_rdata = distances;
      ADDRESS_MERGES:     access_rdata = merges;
      ADDRESS_HITS:       access_rdata = hits;
      ADDRESS_MISSES:     access_rdata = misses;
      ADDRESS_DROPPED:    access_rdata = dropped;
      ADDRESS_AXI_ERRORS: access_rdata = axi_errors;
      ADDRESS_MERGE_MAX:  access_rdata = {24'b0, merge_max};
      default:            access_rdata = '0;
    endcase
  end

endmodule
