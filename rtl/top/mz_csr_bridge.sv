// Register port and clock crossing

module mz_csr_bridge (
  // register port domain
  input  logic         csr_clk,
  input  logic         csr_rst_n,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  // core domain
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         csr_rst_core_n,
  output logic         access,
  output logic         access_write,
  output logic [7:0]   access_address,
  output logic [31:0]  access_wdata,
  input  logic [31:0]  access_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4D5A_4753;

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_CORE    = 2'd1;
  localparam logic [1:0] STATE_REQ_LOW = 2'd2;
  localparam logic [1:0] STATE_ACK_LOW = 2'd3;

  // Port capture
  logic        port_req;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_wdata;

  always_ff @(posedge csr_clk) begin
    port_write   <= csr_write;
    port_address <= csr_addr;
    port_wdata   <= csr_wdata;
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= csr_req;
    end
  end

  // Synchronizers
  logic        cross_req;
  logic        core_ack;
  logic        req_synced;
  logic        ack_synced;
  logic        core_running;
  logic [31:0] core_rdata_hold;

  mz_sync2 u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_synced)
  );

  mz_sync2 u_ack_sync (
    .clk (csr_clk),
    .d   (core_ack),
    .q   (ack_synced)
  );

  mz_sync2 u_core_state_sync (
    .clk (csr_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  // Sort the address
  logic port_local;
  logic port_core;

  always_comb begin
    port_core  = ((port_address >= 8'h04) && (port_address <= 8'h08)) || ((port_address >= 8'h10) && (port_address <= 8'h16));
    port_local = !port_core;
  end

  // Register port side of the handshake. The address and data held for the
  // core have no reset, so a register port reset never changes them under a
  // request that the core may still be serving.
  logic [1:0]  state;
  logic        cross_write;
  logic [7:0]  cross_address;
  logic [31:0] cross_wdata;

  always_ff @(posedge csr_clk) begin
    if ((state == STATE_IDLE) && port_req && port_core && !ack_synced) begin
      cross_write   <= port_write;
      cross_address <= port_address;
      cross_wdata   <= port_wdata;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      state     <= STATE_IDLE;
      cross_req <= 1'b0;
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (port_req && port_local) begin
            csr_ack <= 1'b1;
            state   <= STATE_REQ_LOW;
            if (port_write) begin
              csr_rdata <= '0;
            end else if (port_address == 8'h00) begin
              csr_rdata <= BLOCK_ID;
            end else if (port_address == 8'h01) begin
              csr_rdata <= {31'b0, !core_running};
            end else begin
              csr_rdata <= '0;
            end
          end else if (port_req && !ack_synced) begin
            cross_req <= 1'b1;
            state     <= STATE_CORE;
          end
        end
        STATE_CORE: begin
          if (ack_synced) begin
            cross_req <= 1'b0;
            csr_ack   <= 1'b1;
            csr_rdata <= cross_write ? '0 : core_rdata_hold;
            state     <= STATE_REQ_LOW;
          end
        end
        STATE_REQ_LOW: begin
          if (!port_req) begin
            state <= STATE_ACK_LOW;
          end
        end
        default: begin
          if (!ack_synced) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Core side. The acknowledge and read data are reset only by the register
  // port reset, and a request is served only out of core reset with the
  // acknowledge low, so a core reset never cuts an acknowledge short or
  // repeats a write.
  assign access         = req_synced && !core_ack && core_rst_n && csr_rst_core_n;
  assign access_write   = cross_write;
  assign access_address = cross_address;
  assign access_wdata   = cross_wdata;

  always_ff @(posedge clk) begin
    if (!csr_rst_core_n) begin
      core_ack        <= 1'b0;
      core_rdata_hold <= '0;
    end else if (access) begin
      core_ack        <= 1'b1;
      core_rdata_hold <= access_write ? '0 : access_rdata;
    end else if (!req_synced) begin
      core_ack <= 1'b0;
    end
  end

endmodule
