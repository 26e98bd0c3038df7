// Scan chain shift checker

`timescale 1ns/1ps

module mz_scan_chain #(
  parameter int CHAIN = 0,
  parameter int COMPARED = 256
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output bit   done,
  output int   errors
);

  int length = -1;
  bit pattern [];
  int shifts = 0;
  int compared = 0;
  int unknown = 0;
  int straight = 0;
  int inverted = 0;

  // Pseudo-random bits, so that no other chain length lines the pattern up
  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    logic [31:0] state;
    done = 1'b0;
    errors = 0;
    scan_in = 1'b0;
    if (!$value$plusargs($sformatf("chain%0d=%%d", CHAIN), length) || length <= 0) begin
      $display("SCAN FAIL: no length for chain %0d", CHAIN);
      $error("no length for chain %0d", CHAIN);
      errors = 1;
      done = 1'b1;
    end else begin
      pattern = new[length + COMPARED];
      state = 32'h9E37_79B9 ^ (32'(CHAIN + 1) * 32'h85EB_CA6B);
      foreach (pattern[index]) begin
        state = next_state(state);
        pattern[index] = state[7];
      end
      scan_in = pattern[0];
    end
  end

  // After shift n the chain's last flop holds the bit driven before shift n - length + 1
  always @(negedge clk) begin
    if (length > 0 && !done) begin
      shifts++;
      if (shifts >= length) begin
        compared++;
        if ($isunknown(scan_out)) begin
          unknown++;
        end else if (scan_out == pattern[shifts - length]) begin
          straight++;
        end else begin
          inverted++;
        end
      end
      if (compared == COMPARED) begin
        done = 1'b1;
        if (unknown == 0 && (straight == COMPARED || inverted == COMPARED)) begin
          $display("[%0t] scan: chain %0d of %0d bits, %0d bits out %s", $realtime, CHAIN, length, COMPARED,
                   straight == COMPARED ? "as shifted in" : "inverted");
        end else begin
          errors = 1;
          $display("SCAN FAIL: chain %0d of %0d bits, of %0d bits out %0d match, %0d inverted, %0d unknown",
                   CHAIN, length, COMPARED, straight, inverted, unknown);
          $error("chain %0d does not shift", CHAIN);
        end
      end else begin
        scan_in = pattern[shifts];
      end
    end
  end

endmodule
