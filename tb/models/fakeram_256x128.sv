// Simulation model of fakeram_256x128

// Writes replace the word, and the read data is the word before the write.
// With ce_in low the output is unknown, as in the kit's own models.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // Stick bit 5 of row 200 at one in queue bank B of slice 1 when a run asks for a queue fault
  // The path is matched by its two names apart, since a netlist may escape the name of the macro instance.
  function automatic logic path_holds(input string path, input string name);
    path_holds = 1'b0;
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name) begin
        path_holds = 1'b1;
      end
    end
  endfunction

  logic stuck;

  initial begin
    string path;
    path  = $sformatf("%m");
    stuck = $test$plusargs("queue_fault") && path_holds(path, "u_slice1") && path_holds(path, "u_queue_b");
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck && addr_in == 8'd200) begin
        rd_out[5] <= 1'b1;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
