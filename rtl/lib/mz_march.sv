// March C- engine

module mz_march #(
  parameter int ADDR_BITS = 8,
  parameter int WIDTH     = 128,
  parameter int COUNT     = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   active,
  output logic                   done,
  output logic [COUNT-1:0]       fail,
  output logic                   mem_ce,
  output logic                   mem_we,
  output logic [ADDR_BITS-1:0]   mem_addr,
  output logic [WIDTH-1:0]       mem_wdata,
  input  logic [COUNT*WIDTH-1:0] mem_rdata
);

  localparam logic [ADDR_BITS-1:0] LAST_ADDR = '1;

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0]           element;
  logic                 second_op;
  logic [ADDR_BITS-1:0] addr;
  logic                 check_valid;
  logic                 check_value;

  logic element_down;
  logic element_read_value;
  logic element_two_ops;
  logic op_is_read;
  logic op_value;
  logic addr_last;
  logic address_done;

  always_comb begin
    element_down       = (element == 3'd3) || (element == 3'd4);
    element_read_value = (element == 3'd2) || (element == 3'd4);
    element_two_ops    = (element != 3'd0) && (element != 3'd5);
    op_is_read         = (element != 3'd0) && !second_op;
    op_value           = op_is_read ? element_read_value : !element_read_value;
    if (element == 3'd0) begin
      op_value = 1'b0;
    end
    addr_last    = element_down ? (addr == '0) : (addr == LAST_ADDR);
    address_done = !element_two_ops || second_op;
  end

  // Step through the march
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      done      <= 1'b0;
      element   <= '0;
      second_op <= 1'b0;
      addr      <= '0;
    end else if (start && !active) begin
      active    <= 1'b1;
      done      <= 1'b0;
      element   <= '0;
      second_op <= 1'b0;
      addr      <= '0;
    end else if (active) begin
      if (!address_done) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!addr_last) begin
          addr <= element_down ? addr - 1'b1 : addr + 1'b1;
        end else if (element == 3'd5) begin
          active <= 1'b0;
          done   <= 1'b1;
        end else begin
          element <= element + 3'd1;
          addr    <= (element == 3'd2) ? LAST_ADDR : '0;
          if (element == 3'd3) begin
            addr <= LAST_ADDR;
          end
        end
      end
    end
  end

  assign mem_ce    = active;
  assign mem_we    = active && !op_is_read;
  assign mem_addr  = addr;
  assign mem_wdata = {WIDTH{op_value}};

  // Compare read data one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_valid <= active && op_is_read;
      check_value <= op_value;
    end
  end

  for (genvar index = 0; index < COUNT; index++) begin : g_check
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fail[index] <= 1'b0;
      end else if (start && !active) begin
        fail[index] <= 1'b0;
      end else if (check_valid && (mem_rdata[index*WIDTH +: WIDTH] != {WIDTH{check_value}})) begin
        fail[index] <= 1'b1;
      end
    end
  end

endmodule
