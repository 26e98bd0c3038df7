// Simulation model of fakeram7_128x64

// Writes replace the word, and the read data is the word before the write.
// With ce_in low the output is unknown, as in the kit's own models.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [0:127];

  // Stick bit 3 of row 17 at one when a run asks for a memory fault
  logic stuck;

  initial stuck = $test$plusargs("tag_fault");

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck && addr_in == 7'd17) begin
        rd_out[3] <= 1'b1;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
