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

  // A stuck-at fault is placed with +fault_sram=NAME +fault_addr=ROW
  // +fault_bit=BIT +fault_value=0|1 in the instance whose path ends in NAME.
  // Backslashes and spaces of the path are skipped, because a netlist may
  // escape the name of the macro instance.
  function automatic bit path_ends_with(input string path, input string name);
    int position;
    position = path.len() - 1;
    for (int index = name.len() - 1; index >= -1; index--) begin
      while (position >= 0 && (path[position] == 8'h5C || path[position] == 8'h20)) begin
        position--;
      end
      if (index < 0) begin
        return position < 0 || path[position] == 8'h2E;
      end
      if (position < 0 || path[position] != name[index]) begin
        return 1'b0;
      end
      position--;
    end
    return 1'b0;
  endfunction

  // Whether the path holds the name anywhere
  function automatic bit path_holds(input string path, input string name);
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  string path;
  string fault_name;
  bit    fault_on;
  int    fault_addr;
  int    fault_bit;
  int    fault_value;

  initial begin
    path     = $sformatf("%m");
    fault_on = 1'b0;

    // Stick bit 5 of row 200 at one in queue bank B of slice 1 for +queue_fault.
    // Both names are matched anywhere in the path, since a flattened netlist
    // gives its instances a prefix and escapes the macro's name.
    if ($test$plusargs("queue_fault") && path_holds(path, "u_slice1") && path_holds(path, "u_queue_b")) begin
      fault_on    = 1'b1;
      fault_addr  = 200;
      fault_bit   = 5;
      fault_value = 1;
    end

    // Take a fault named on the command line
    if ($value$plusargs("fault_sram=%s", fault_name) && path_ends_with(path, fault_name)) begin
      fault_on = 1'b1;
      if (!$value$plusargs("fault_addr=%d", fault_addr) || !$value$plusargs("fault_bit=%d", fault_bit)
          || !$value$plusargs("fault_value=%d", fault_value)) begin
        $error("sram: fault in %s without +fault_addr, +fault_bit and +fault_value", path);
      end
      if (fault_addr < 0 || fault_addr > 255 || fault_bit < 0 || fault_bit > 127
          || fault_value < 0 || fault_value > 1) begin
        $error("sram: row %0d bit %0d stuck at %0d is outside fakeram_256x128",
               fault_addr, fault_bit, fault_value);
      end
    end

    // Report the fault
    if (fault_on) begin
      $display("sram: %s row %0d bit %0d stuck at %0d", path, fault_addr, fault_bit, fault_value);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (fault_on && addr_in == fault_addr[7:0]) begin
        rd_out[fault_bit] <= fault_value[0];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
