// Mazurka-GSS testbench

`timescale 1ns/1ps

module mazurka_tb;
  import mz_tb_pkg::*;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CORE = 8'h01;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_BASE_LO = 8'h06;
  localparam logic [7:0] REG_BASE_HI = 8'h07;
  localparam logic [7:0] REG_BIST_FAIL = 8'h08;
  localparam logic [7:0] REG_DISTANCES = 8'h10;
  localparam logic [7:0] REG_MERGES = 8'h11;
  localparam logic [7:0] REG_HITS = 8'h12;
  localparam logic [7:0] REG_MISSES = 8'h13;
  localparam logic [7:0] REG_DROPPED = 8'h14;
  localparam logic [7:0] REG_AXI_ERRORS = 8'h15;
  localparam logic [7:0] REG_MERGE_MAX = 8'h16;
  localparam logic [31:0] ID_VALUE = 32'h4D5A_4753;
  localparam logic [7:0] UNMAPPED [5] = '{8'h02, 8'h03, 8'h09, 8'h17, 8'hFF};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_clk = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic [19:0]  scan_out;
  logic         qcmd_valid = 1'b0;
  logic         qcmd_ready;
  logic [63:0]  qcmd_data = '0;
  logic         qres_valid;
  logic         qres_ready = 1'b0;
  logic [63:0]  qres_data;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [47:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata;
  logic [3:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         dreq_valid;
  logic         dreq_ready;
  logic [5:0]   dreq_tag;
  logic [255:0] dreq_ids;
  logic         dret_valid;
  logic         dret_ready;
  logic [5:0]   dret_tag;
  logic [255:0] dret_dists;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;

  real period_ns = 1.25;

  // Tasks drive the ports this long after the clock edge, so that no process samples a new value at the edge
  localparam real DRIVE_SKEW = 0.1;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #5.0 csr_clk = ~csr_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Cycles in which a return waits for dret_ready
  longint unsigned return_stalls = 0;

  always @(posedge clk) begin
    if (rst_n && dret_valid && !dret_ready) begin
      return_stalls++;
    end
  end

  // Design and agents
  mazurka dut (
    .clk(clk),
    .rst_n(rst_n),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out),
    .qcmd_valid(qcmd_valid),
    .qcmd_ready(qcmd_ready),
    .qcmd_data(qcmd_data),
    .qres_valid(qres_valid),
    .qres_ready(qres_ready),
    .qres_data(qres_data),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .dreq_valid(dreq_valid),
    .dreq_ready(dreq_ready),
    .dreq_tag(dreq_tag),
    .dreq_ids(dreq_ids),
    .dret_valid(dret_valid),
    .dret_ready(dret_ready),
    .dret_tag(dret_tag),
    .dret_dists(dret_dists),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata)
  );

  mz_tb_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .araddr(m_axi_araddr),
    .arid(m_axi_arid),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rdata(m_axi_rdata),
    .rid(m_axi_rid),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  mz_tb_array array (
    .clk(clk),
    .rst_n(rst_n),
    .dreq_valid(dreq_valid),
    .dreq_ready(dreq_ready),
    .dreq_tag(dreq_tag),
    .dreq_ids(dreq_ids),
    .dret_valid(dret_valid),
    .dret_ready(dret_ready),
    .dret_tag(dret_tag),
    .dret_dists(dret_dists)
  );

  mz_tb_monitor monitor (
    .clk(clk),
    .rst_n(rst_n),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .qcmd_valid(qcmd_valid),
    .qcmd_ready(qcmd_ready),
    .qres_valid(qres_valid),
    .qres_ready(qres_ready),
    .qres_data(qres_data),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .araddr(m_axi_araddr),
    .arid(m_axi_arid),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .dreq_valid(dreq_valid),
    .dreq_ready(dreq_ready),
    .dreq_tag(dreq_tag),
    .dreq_ids(dreq_ids),
    .dret_valid(dret_valid),
    .dret_ready(dret_ready),
    .csr_req(csr_req),
    .csr_ack(csr_ack)
  );

  // Commands and expected results of the run
  logic [63:0] case_image [0:CASE_WORDS-1];
  int records = 0;

  function automatic logic [63:0] record_word(int record, int word);
    return case_image[1 + record * RECORD_WORDS + word];
  endfunction

  function automatic logic [63:0] record_command(int record);
    return record_word(record, 0);
  endfunction

  function automatic int record_phase(int record);
    logic [63:0] word;
    word = record_word(record, 1);
    return int'(word[47:32]);
  endfunction

  function automatic logic [31:0] record_key(int record);
    logic [63:0] word;
    word = record_word(record, 1);
    return word[31:0];
  endfunction

  function automatic int record_slot(int record);
    logic [63:0] word;
    word = record_word(record, 0);
    return int'(word[36:32]);
  endfunction

  function automatic logic [31:0] record_entry(int record);
    logic [63:0] word;
    word = record_word(record, 0);
    return word[31:0];
  endfunction

  function automatic logic [3:0] record_status(int record);
    logic [63:0] word;
    word = record_word(record, 2);
    return word[63:60];
  endfunction

  function automatic int record_batches(int record);
    logic [63:0] word;
    word = record_word(record, 3);
    return int'(word[31:0]);
  endfunction

  function automatic int record_marking(int record);
    logic [63:0] word;
    word = record_word(record, 3);
    return int'(word[63:32]);
  endfunction

  function automatic int record_count(int record);
    logic [63:0] word;
    word = record_word(record, 0);
    return int'(word[50:44]);
  endfunction

  // Sum, number and zero-tag number of the IDs that the query requests
  function automatic logic [31:0] record_id_sum(int record);
    logic [63:0] word;
    word = record_word(record, 4);
    return word[31:0];
  endfunction

  function automatic int record_id_count(int record);
    logic [63:0] word;
    word = record_word(record, 4);
    return int'(word[47:32]);
  endfunction

  function automatic int record_zero_tags(int record);
    logic [63:0] word;
    word = record_word(record, 4);
    return int'(word[63:48]);
  endfunction

  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int word = 0; word < CASE_WORDS; word++) begin
      case_image[word] = 'x;
    end
    $readmemh(path, case_image);
    if ($isunknown(case_image[0])) begin
      fail($sformatf("cannot read %s", path));
      records = 0;
      return;
    end
    records = int'(case_image[0]);
    if (records > CASE_RECORDS) begin
      fail($sformatf("%s holds %0d commands, more than the %0d the bench takes", path, records, CASE_RECORDS));
      records = CASE_RECORDS;
    end
    note($sformatf("%0d commands from %s", records, path));
  endtask

  // Host state: the query of each slot and the rejections still to come
  int running [32] = '{default: -1};
  int pending_busy [32] = '{default: 0};
  int pending_bad [32] = '{default: 0};
  int marking_total = 0;
  int accepted_count = 0;
  int results_count = 0;
  longint unsigned accept_cycle [$];

  always @(negedge rst_n) begin
    core_reset = 1'b1;
    foreach (running[slot]) begin
      if (running[slot] >= 0 || pending_busy[slot] > 0 || pending_bad[slot] > 0) begin
        note($sformatf("core reset drops the query of slot %0d", slot));
      end
      running[slot] = -1;
      pending_busy[slot] = 0;
      pending_bad[slot] = 0;
      slot_active[slot] = 1'b0;
    end
    active_queries = 0;
    marking_total = 0;
    window_open = 1'b0;
    clear_core_counts();
  end

  always @(posedge rst_n) begin
    core_reset = 1'b0;
  end

  // Watch qcmd_ready while a test expects it low, and after a BIST start
  bit ready_low_expected = 1'b0;
  string ready_low_reason = "";
  int ready_low_cycles = 0;
  bit bist_ready_watch = 1'b0;
  longint unsigned bist_ready_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && ready_low_expected) begin
      ready_low_cycles++;
      if (qcmd_ready !== 1'b0) begin
        fail($sformatf("qcmd_ready high with %s", ready_low_reason));
      end
    end
    if (rst_n && bist_ready_watch && qcmd_ready === 1'b1) begin
      bist_ready_watch = 1'b0;
      bist_ready_cycle = cycle;
    end
  end

  // Send one command, and classify it when it is taken
  bit command_taken = 1'b0;

  task automatic send_command(int record, bit wait_for_slot = 1'b1);
    int slot;
    logic [63:0] command;
    slot = record_slot(record);
    command = record_command(record);
    command_taken = 1'b0;

    while (wait_for_slot && (slot_active[slot] || pending_busy[slot] > 0 || pending_bad[slot] > 0)) begin
      @(posedge clk);
    end
    repeat ($urandom_range(command_gap_max, 0)) @(posedge clk);

    #(DRIVE_SKEW);
    qcmd_valid = 1'b1;
    qcmd_data = command;
    do begin
      @(posedge clk);
    end while (!(qcmd_valid && qcmd_ready && rst_n));

    accepted_count++;
    accept_cycle.push_back(cycle);
    if (record_status(record) == STATUS_BAD) begin
      pending_bad[slot]++;
    end else if (slot_active[slot]) begin
      pending_busy[slot]++;
      if (record_status(record) != STATUS_BUSY) begin
        fail($sformatf("command for slot %0d was taken while the slot was busy", slot));
      end
    end else if (record_status(record) == STATUS_BUSY) begin
      fail($sformatf("command meant for a busy slot %0d found it free", slot));
    end else begin
      running[slot] = record;
      slot_active[slot] = 1'b1;
      slot_key[slot] = record_key(record);
      slot_entry[slot] = record_entry(record);
      slot_batches[slot] = 0;
      slot_id_sum[slot] = '0;
      slot_id_count[slot] = 0;
      slot_zero_tags[slot] = 0;
      slot_request_cycles[slot].delete();
      active_queries++;
      if (test_name == "workload" && active_queries == 32) begin
        window_open = 1'b1;
        note("all 32 queries active, throughput window opens");
      end
    end
    command_taken = 1'b1;

    #(DRIVE_SKEW);
    qcmd_valid = 1'b0;
    qcmd_data = {$urandom, $urandom};
  endtask

  // Check results beat by beat
  int result_record = -1;
  int result_slot = 0;
  int result_beat = 0;
  int result_beats = 0;
  longint unsigned drain_returns = 0;
  int drain_overlaps [$];
  longint unsigned result_header_cycle = 0;
  longint unsigned slot_result_cycles [32];

  always @(negedge rst_n) begin
    result_beats = 0;
    result_record = -1;
  end

  int zero_tags_checked = 0;

  task automatic finish_query(int slot, int beats);
    int record;
    record = running[slot];
    if (slot_batches[slot] != record_batches(record)) begin
      fail($sformatf("slot %0d sent %0d batches, the model %0d", slot, slot_batches[slot],
                     record_batches(record)));
    end
    if (slot_id_count[slot] != record_id_count(record) || slot_id_sum[slot] !== record_id_sum(record)
        || slot_zero_tags[slot] != record_zero_tags(record)) begin
      fail($sformatf("slot %0d requested %0d IDs (sum %h, %0d with tag 0), the model %0d (sum %h, %0d with tag 0)",
                     slot, slot_id_count[slot], slot_id_sum[slot], slot_zero_tags[slot], record_id_count(record),
                     record_id_sum(record), record_zero_tags(record)));
    end
    zero_tags_checked += slot_zero_tags[slot];
    if (test_name == "errors" && record_phase(record) == 3) begin
      note($sformatf("S4 short result: slot %0d K %0d, header n %0d, %0d entry beats, status %0d", slot,
                     record_count(record), record_word(record, 2) & 64'h7F, beats, record_status(record)));
    end
    if (test_name == "filter") begin
      note($sformatf("S2 filter: slot %0d requested %0d IDs, %0d of them with hashed tag 0",
                     slot, slot_id_count[slot], slot_zero_tags[slot]));
    end
    marking_total += record_marking(record);
    running[slot] = -1;
    slot_active[slot] = 1'b0;
    active_queries--;
    results_count++;
    window_open = 1'b0;
  endtask

  always @(posedge clk) begin
    bit nothing_due;
    nothing_due = result_beats == 0 && active_queries == 0 && pending_total() == 0;
    if (rst_n && qres_valid && qres_ready) begin
      if (result_beats == 0) begin
        result_slot = int'(qres_data[20:16]);
        case (qres_data[63:60])
          STATUS_BUSY, STATUS_BAD: begin
            if (qres_data !== {qres_data[63:60], 39'd0, 5'(result_slot), 16'd0}) begin
              fail($sformatf("rejection header %h has nonzero fields", qres_data));
            end
            if (qres_data[63:60] == STATUS_BUSY && pending_busy[result_slot] > 0) begin
              pending_busy[result_slot]--;
              results_count++;
            end else if (qres_data[63:60] == STATUS_BAD && pending_bad[result_slot] > 0) begin
              pending_bad[result_slot]--;
              results_count++;
            end else begin
              fail($sformatf("unexpected rejection %h for slot %0d", qres_data, result_slot));
            end
          end
          STATUS_OK, STATUS_AXI_ERROR: begin
            result_record = running[result_slot];
            if (result_record < 0) begin
              fail($sformatf("result header %h for slot %0d, which has no query", qres_data, result_slot));
            end else if (qres_data !== record_word(result_record, 2)) begin
              fail($sformatf("slot %0d header %h, model %h", result_slot, qres_data,
                             record_word(result_record, 2)));
              result_beats = int'(qres_data[6:0]);
              result_record = -1;
            end else begin
              result_beats = int'(qres_data[6:0]);
              result_beat = 0;

              // Check n against K of the command, apart from the model
              if (result_beats > record_count(result_record)
                  || (qres_data[63:60] != STATUS_OK && result_beats != 0)) begin
                fail($sformatf("slot %0d header %h gives n %0d for K %0d", result_slot, qres_data,
                               result_beats, record_count(result_record)));
              end
              drain_returns = slice_returns[result_slot / 8];
              result_header_cycle = cycle;
              if (result_beats == 0) begin
                finish_query(result_slot, 0);
              end
            end
          end
          default: begin
            fail($sformatf("result header %h has an unknown status", qres_data));
          end
        endcase
      end else begin
        if (result_record >= 0 && qres_data !== record_word(result_record, 5 + result_beat)) begin
          fail($sformatf("slot %0d entry %0d is %h, model %h", result_slot, result_beat, qres_data,
                         record_word(result_record, 5 + result_beat)));
        end
        result_beat++;
        result_beats--;
        if (result_beats == 0 && result_record >= 0) begin
          if (result_beat == 64) begin
            drain_overlaps.push_back(int'(slice_returns[result_slot / 8] - drain_returns));
          end
          slot_result_cycles[result_slot] = cycle - result_header_cycle;
          finish_query(result_slot, result_beat);
        end
      end
    end

    // Nothing may leave while no result is due
    if (rst_n && qres_valid === 1'b1 && nothing_due) begin
      fail($sformatf("qres_valid with no result due, data %h", qres_data));
    end
    qres_ready <= !qres_hold && chance(qres_ready_percent);
  end

  // Register port accesses, one at a time
  bit csr_busy = 1'b0;
  longint unsigned csr_start_cycle = 0;
  longint unsigned csr_ack_cycle = 0;
  realtime csr_start_time = 0.0;
  realtime csr_ack_time = 0.0;

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit done, input bit at_once = 1'b0);
    int waited;
    while (csr_busy) begin
      @(posedge csr_clk);
    end
    csr_busy = 1'b1;
    done = 1'b0;
    value = 'x;

    if (!at_once) begin
      @(posedge csr_clk);
      #(DRIVE_SKEW);
    end
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : $urandom;
    csr_start_time = $realtime;
    csr_start_cycle = cycle;

    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (!csr_rst_n) begin
        break;
      end
      if (csr_ack) begin
        value = csr_rdata;
        done = 1'b1;
        csr_ack_time = $realtime;
        csr_ack_cycle = cycle;
        break;
      end
      waited++;
      if (waited == 4000) begin
        fail($sformatf("no csr_ack for %s of register %h", write ? "write" : "read", address));
        break;
      end
    end
    #(DRIVE_SKEW);
    csr_req = 1'b0;
    @(posedge csr_clk);
    csr_busy = 1'b0;
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] value);
    bit done;
    csr_access(1'b0, address, 32'd0, value, done);
  endtask

  task automatic csr_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit done;
    csr_access(1'b1, address, data, value, done);
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    csr_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // Resets
  task automatic core_reset_pulse(int cycles);
    #(period_ns * ($urandom_range(90, 10) / 100.0));
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * ($urandom_range(90, 10) / 100.0));
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      csr_read(REG_CORE, value);
      tries++;
    end while (value[0] !== 1'b0 && tries < 200);
    if (value[0] !== 1'b0) begin
      fail("CORE bit 0 stays high after the core reset");
    end
  endtask

  // Point the design at a graph and start it
  task automatic set_graph(int graph);
    csr_write_register(REG_BASE_HI, {16'd0, GRAPH_BASE[graph][47:32]});
    csr_write_register(REG_BASE_LO, {GRAPH_BASE[graph][31:7], 7'($urandom)});
    base_in_use = GRAPH_BASE[graph];
    graph_in_use = graph;
    csr_expect(REG_BASE_HI, {16'd0, GRAPH_BASE[graph][47:32]});
    csr_expect(REG_BASE_LO, {GRAPH_BASE[graph][31:7], 7'd0});
  endtask

  task automatic configure();
    wait_core_ready();
    set_graph(0);
    csr_write_register(REG_CTRL, 32'd1);
    csr_expect(REG_CTRL, 32'd1);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    repeat (5) @(posedge csr_clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    #2.9;
    csr_rst_n = 1'b1;
    csr_expect(REG_ID, ID_VALUE);
    wait_core_ready();
    check_reset_values();
    configure();
    note("design out of reset, base and run enable set");
  endtask

  // Every clk-domain register at its reset value
  task automatic check_reset_values();
    csr_expect(REG_CTRL, 32'd0);
    csr_expect(REG_STATUS, 32'd0, 32'h3D);
    csr_expect(REG_BASE_LO, 32'd0);
    csr_expect(REG_BASE_HI, 32'd0);
    csr_expect(REG_BIST_FAIL, 32'd0);
    csr_expect(REG_DISTANCES, 32'd0);
    csr_expect(REG_MERGES, 32'd0);
    csr_expect(REG_HITS, 32'd0);
    csr_expect(REG_MISSES, 32'd0);
    csr_expect(REG_DROPPED, 32'd0);
    csr_expect(REG_AXI_ERRORS, 32'd0);
    csr_expect(REG_MERGE_MAX, 32'd0);
  endtask

  // Run every command of a phase and wait for the results
  task automatic send_phase(int phase);
    for (int record = 0; record < records; record++) begin
      if (record_phase(record) == phase) begin
        send_command(record);
      end
    end
  endtask

  task automatic wait_idle(int limit = 40000);
    int waited;
    waited = 0;
    while (active_queries > 0 || pending_total() > 0 || result_beats > 0) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("results still missing after %0d cycles", limit));
        report_open();
        break;
      end
    end
  endtask

  function automatic int pending_total();
    int total;
    total = 0;
    foreach (pending_busy[slot]) begin
      total += pending_busy[slot] + pending_bad[slot];
    end
    return total;
  endfunction

  function automatic void report_open();
    foreach (running[slot]) begin
      if (running[slot] >= 0) begin
        note($sformatf("slot %0d still runs command %h", slot, record_command(running[slot])));
      end
    end
  endfunction

  task automatic run_phase(int phase);
    int count;
    count = 0;
    for (int record = 0; record < records; record++) begin
      count += record_phase(record) == phase;
    end
    note($sformatf("phase %0d: %0d commands", phase, count));
    send_phase(phase);
    wait_idle();
    note($sformatf("phase %0d done, %0d results checked so far", phase, results_count));
  endtask

  // Compare the counters with what the agents saw
  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] merges;
    repeat (20) @(posedge clk);
    csr_expect(REG_DISTANCES, 32'(distance_transfers * 8));
    csr_expect(REG_MISSES, 32'(reads_issued));
    csr_expect(REG_AXI_ERRORS, 32'(reads_failed));
    csr_expect(REG_DROPPED, 32'(bogus_returns));
    csr_read(REG_MERGES, merges);
    if (merges != 32'(returns_for_queries) && merges != 32'(returns_for_queries + marking_total)) begin
      fail($sformatf("MERGES reads %0d, returns %0d, marking passes %0d", merges, returns_for_queries,
                     marking_total));
    end
    csr_read(REG_HITS, value);
    note($sformatf("counters: distances %0d, merges %0d, hits %0d, misses %0d, dropped %0d, AXI errors %0d",
                   distance_transfers * 8, merges, value, reads_issued, bogus_returns, reads_failed));
    csr_expect(REG_STATUS, 32'd0, 32'h7);
  endtask

  // Sustained workload
  task automatic test_workload();
    logic [31:0] merge_max;
    longint unsigned peak_start;
    longint unsigned peak_end;
    int peak_count;
    read_latency_max = 100;
    array_latency_max = 64;
    arready_percent = 100;
    rvalid_percent = 100;
    dreq_ready_percent = 100;
    dret_valid_percent = 100;
    qres_ready_percent = 90;
    command_gap_max = 2;

    power_up();
    run_phase(0);
    check_counters();
    csr_read(REG_MERGE_MAX, merge_max);
    array.busiest_window(peak_start, peak_end, peak_count);

    if (window_cycles == 0) begin
      fail("the 32 queries were never active together");
    end else begin
      $display("FIGURE distances_per_cycle %0.3f", real'(window_distances) / real'(window_cycles));
      $display("FIGURE unpadded_distances_per_cycle %0.3f", real'(window_useful) / real'(window_cycles));
      note($sformatf("window of %0d cycles, %0d distances, %0d without padding", window_cycles,
                     window_distances, window_useful));
    end
    $display("FIGURE merge_cycles %0d", merge_max);
    if (merge_max > 40) begin
      fail($sformatf("MERGE_MAX %0d is above the 40 cycles a merge may take", merge_max));
    end
    begin
      int overlapped;
      string counts;
      overlapped = 0;
      counts = "";
      foreach (drain_overlaps[position]) begin
        overlapped += drain_overlaps[position] > 0;
        counts = {counts, $sformatf(" %0d", drain_overlaps[position])};
      end
      note($sformatf("R2 drain: %0d results of 64 entries, %0d sent while their slice took returns (returns:%s)",
                     drain_overlaps.size(), overlapped, counts));
      if (overlapped == 0) begin
        fail("no result of 64 entries was drained while its slice took returns for other queries");
      end
    end
    $display("FIGURE peak_start_ns %0.1f", real'(peak_start) * period_ns);
    $display("FIGURE peak_end_ns %0.1f", real'(peak_end) * period_ns);
    note($sformatf("busiest window holds %0d distances in %0d cycles", peak_count, peak_end - peak_start));
  endtask

  // Core reset in traffic, at the phases of a fill, and the first access after it
  task automatic test_core_reset();
    logic [31:0] value;
    int held;
    held = 0;
    power_up();

    note("phase 0 in flight, then a core reset");
    fork
      send_phase(0);
    join_none
    repeat ($urandom_range(2500, 1500)) @(posedge clk);
    if (active_queries == 0) begin
      fail("no query active when the core reset comes");
    end

    for (int record = 0; record < records; record++) begin
      if (record_phase(record) == 1) begin
        held = record;
      end
    end
    stale_return_after_reset = 1'b1;
    command_gap_max = 0;
    fork
      core_reset_pulse(200);
      begin
        wait (!rst_n);
        fork
          send_command(held, 1'b0);
        join_none
        repeat (3) @(posedge clk);
        csr_expect(REG_ID, ID_VALUE);
        csr_expect(REG_CORE, 32'd1);
        if (rst_n) begin
          fail("ID and CORE were not answered within the core reset");
        end
      end
    join
    stale_return_after_reset = 1'b0;
    fork
      begin
        int waited;
        waited = 0;
        while (bogus_returns == 0 && waited < 50) begin
          @(posedge clk);
          waited++;
        end
        if (bogus_returns == 0) begin
          fail("dret_ready did not take the stale return within 50 cycles of the reset");
        end else begin
          note($sformatf("stale return taken %0d cycles after the reset", waited));
        end
      end
    join_none

    // Start a register access in the first cycle after the reset, with a command held
    begin
      bit done;
      csr_access(1'b0, REG_CTRL, 32'd0, value, done, 1'b1);
      if (value !== 32'd0) begin
        fail($sformatf("CTRL reads %h after the core reset", value));
      end
    end
    csr_expect(REG_BASE_LO, 32'd0);
    csr_expect(REG_MERGES, 32'd0);
    csr_expect(REG_HITS, 32'd0);
    csr_expect(REG_MISSES, 32'd0);
    csr_expect(REG_MERGE_MAX, 32'd0);
    repeat (50) @(posedge clk);
    if (command_taken) begin
      fail("command taken with run enable off after the core reset");
    end
    configure();
    wait (command_taken);
    run_phase(2);
    check_counters();
    if (bogus_returns != 1) begin
      fail($sformatf("%0d stale returns counted, expected 1", bogus_returns));
    end

    // Fill a line, reset inside a fill of another node of its index, then miss and hit
    run_phase(3);
    for (int record = 0; record < records; record++) begin
      if (record_phase(record) == 4) begin
        hold_fill_node = record_entry(record);
        hold_fill_enable = 1'b1;
        hold_fill_reached = 1'b0;
        send_command(record);
      end
    end
    wait (hold_fill_reached);
    note($sformatf("fill of node %h held between its beats, core reset", hold_fill_node));
    repeat (5) @(posedge clk);
    core_reset_pulse(8);
    hold_fill_enable = 1'b0;
    configure();
    begin
      logic [31:0] first;
      logic [31:0] hits_before;
      first = record_entry(records - 1);
      value = 32'(node_reads[first]);
      run_phase(5);
      if (node_reads[first] != int'(value) + 1) begin
        fail($sformatf("node %h was read %0d times after the reset, expected one miss", first,
                       node_reads[first] - int'(value)));
      end
      csr_read(REG_HITS, hits_before);
      run_phase(6);
      if (node_reads[first] != int'(value) + 1) begin
        fail($sformatf("node %h was read again instead of a hit on its line", first));
      end
      csr_expect(REG_HITS, hits_before + 1);
    end
    check_counters();
  endtask

  // Register-port reset in traffic, and an access in its first cycle after
  task automatic test_register_reset();
    logic [31:0] value;
    bit done;
    longint unsigned reads_after_reset;
    string access_kind [2] = '{"read", "write"};
    power_up();
    fork
      send_phase(0);
    join_none
    repeat (800) @(posedge clk);

    for (int round = 0; round < 2; round++) begin
      note($sformatf("S3 register-port reset during a %s, %0d queries active, base %h", access_kind[round],
                     active_queries, base_in_use));
      fork
        begin
          if (round == 0) begin
            csr_access(1'b0, REG_DISTANCES, 32'd0, value, done);
          end else begin
            csr_access(1'b1, REG_CTRL, 32'd1, value, done);
          end
        end
        begin
          wait (csr_req);
          repeat ($urandom_range(4, round)) @(posedge csr_clk);
          #1.3;
          csr_rst_n = 1'b0;
          repeat (6) @(posedge csr_clk);
          #3.1;
          csr_rst_n = 1'b1;
        end
      join

      // Access in the first register-port cycle after the reset
      wait (!csr_busy);
      csr_access(1'b0, REG_CTRL, 32'd0, value, done, 1'b1);
      if (value !== 32'd1) begin
        fail($sformatf("CTRL reads %h after the register-port reset", value));
      end
      csr_expect(REG_BASE_LO, {GRAPH_BASE[0][31:7], 7'd0});
      csr_expect(REG_BASE_HI, {16'd0, GRAPH_BASE[0][47:32]});
      csr_expect(REG_ID, ID_VALUE);
      csr_expect(REG_CORE, 32'd0);
      if (round == 0) begin
        reads_after_reset = reads_issued;
      end
      repeat (400) @(posedge clk);
    end
    if (active_queries == 0) begin
      fail("no query was active across the register-port resets");
    end
    wait_idle();
    if (reads_issued == reads_after_reset) begin
      fail("no read after the register-port resets, so the base was not used");
    end else begin
      note($sformatf("S3 register-port reset: run enable and base kept, %0d reads at the base after it",
                     reads_issued - reads_after_reset));
    end
    run_phase(1);
    check_counters();
  endtask

  // Core reset at each phase of a register write and read
  task automatic test_register_phases();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] expected;
    bit done;
    realtime fall_time;
    realtime rise_time;
    int acknowledged_in_reset;
    power_up();

    acknowledged_in_reset = 0;
    for (int step = 0; step < 24; step++) begin
      bit write;
      int offset;
      write = step % 2 == 0;
      offset = (step / 2) * 4;
      written = {$urandom_range(32'h01FF_FFFF, 1), 7'd0};
      if (!write) begin
        csr_write_register(REG_BASE_LO, written);
      end

      fork
        csr_access(write, REG_BASE_LO, written, value, done);
        begin
          wait (csr_req);
          repeat (offset) @(posedge clk);
          fall_time = $realtime;
          core_reset_pulse(80);
          rise_time = $realtime;
        end
      join

      // A write acknowledged before the reset ends was done before it, and is cleared
      acknowledged_in_reset += csr_ack_time < rise_time;
      if (!done) begin
        fail("register access lost across the core reset");
      end else if (write) begin
        expected = csr_ack_time < rise_time ? 32'd0 : written;
        configure_base_check(expected, $sformatf("write %0d cycles into the access", offset));
      end else begin
        expected = csr_ack_time < rise_time ? written : 32'd0;
        if (value !== expected) begin
          fail($sformatf("read %0d cycles into the access gives %h, expected %h (acknowledged %0.1f ns after the reset fell)",
                         offset, value, expected, csr_ack_time - fall_time));
        end
      end
    end
    note($sformatf("24 register accesses across core resets, %0d acknowledged before the reset ended",
                   acknowledged_in_reset));
    configure();
    run_phase(0);
    check_counters();
  endtask

  task automatic configure_base_check(logic [31:0] expected, string context_text);
    logic [31:0] value;
    wait_core_ready();
    csr_read(REG_BASE_LO, value);
    if (value !== expected) begin
      fail($sformatf("BASE_LO reads %h after a %s, expected %h", value, context_text, expected));
    end
  endtask

  // Back-pressure on every port, then returns crowded onto one slice
  task automatic test_backpressure();
    longint unsigned stalls_before;
    read_latency_max = 300;
    array_latency_max = 200;
    arready_percent = 30;
    rvalid_percent = 40;
    dreq_ready_percent = 30;
    dret_valid_percent = 40;
    qres_ready_percent = 25;
    command_gap_max = 30;
    power_up();
    run_phase(0);

    note("R4 crowding: returns held and released in bursts onto slice 0");
    stalls_before = return_stalls;
    read_latency_max = 60;
    array_latency_max = 40;
    arready_percent = 100;
    rvalid_percent = 100;
    dreq_ready_percent = 100;
    dret_valid_percent = 100;
    qres_ready_percent = 60;
    command_gap_max = 0;
    fork
      begin
        send_phase(1);
        wait_idle();
      end
      begin
        while (results_count < records) begin
          hold_returns = 1'b1;
          repeat (150) @(posedge clk);
          hold_returns = 1'b0;
          repeat (40) @(posedge clk);
        end
      end
    join_any
    hold_returns = 1'b0;
    wait_idle();
    if (return_stalls == stalls_before) begin
      fail("returns crowded onto slice 0 never found dret_ready low");
    end else begin
      note($sformatf("R4 crowding: returns waited %0d cycles for dret_ready, results checked",
                     return_stalls - stalls_before));
    end
    check_counters();
  endtask

  // Cache conflicts, coalescing and a base change
  task automatic test_cache();
    logic [31:0] node;
    logic [31:0] value;
    int reads_before;
    longint unsigned reads_before_release;
    power_up();
    note("conflicts: nodes of one cache index from six queries");
    run_phase(0);

    // Hold the read of the shared node until all five queries wait on its line
    for (int record = 0; record < records; record++) begin
      if (record_phase(record) == 1) begin
        node = record_entry(record);
      end
    end
    note($sformatf("S5 coalescing: node %h for slots 2 and 3 of slice 0 and one slot each of slices 1 to 3", node));
    reads_before = node_reads.exists(node) ? node_reads[node] : 0;
    hold_read_node = node;
    hold_read_reached = 1'b0;
    hold_read_enable = 1'b1;
    command_gap_max = 0;
    begin
      int taken_before;
      taken_before = accepted_count;
      fork
        send_phase(1);
      join_none
      wait (hold_read_reached && accepted_count == taken_before + 5);
    end
    repeat (400) @(posedge clk);
    note("S5 coalescing: five queries accepted, read held 400 cycles, released");
    hold_read_enable = 1'b0;
    wait_idle();
    if (node_reads[node] != reads_before + 1) begin
      fail($sformatf("shared node %h was read %0d times, expected one read for five queries", node,
                     node_reads[node] - reads_before));
    end else begin
      note("S5 coalescing: one read, five results checked against the model");
    end

    for (int record = 0; record < records; record++) begin
      if (record_phase(record) == 2) begin
        node = record_entry(record);
      end
    end
    reads_before = node_reads.exists(node) ? node_reads[node] : 0;
    note($sformatf("S1 base rewrite: node %h on the first graph", node));
    run_phase(2);
    note("S1 base rewrite: base moved to the second graph, same node and key");
    set_graph(1);
    run_phase(3);

    // Returns are held so that the query is still active when the base writes arrive
    note("S1 base rewrite: back to the first graph, then base writes while a query is active");
    set_graph(0);
    hold_returns = 1'b1;
    for (int record = 0; record < records; record++) begin
      if (record_phase(record) == 4) begin
        automatic int chosen = record;
        fork
          send_command(chosen);
        join_none
      end
    end
    wait (active_queries > 0);
    csr_write_register(REG_BASE_LO, {GRAPH_BASE[1][31:7], 7'd0});
    csr_expect(REG_STATUS, 32'h11, 32'h11);
    csr_expect(REG_BASE_LO, {GRAPH_BASE[0][31:7], 7'd0});
    csr_write_register(REG_CTRL, 32'd1);
    csr_expect(REG_STATUS, 32'h01, 32'h31);
    csr_write_register(REG_BASE_HI, {16'd0, GRAPH_BASE[1][47:32]});
    csr_expect(REG_STATUS, 32'h11, 32'h11);
    csr_expect(REG_BASE_HI, {16'd0, GRAPH_BASE[0][47:32]});
    reads_before_release = reads_issued;
    hold_returns = 1'b0;
    wait_idle();
    if (reads_issued == reads_before_release) begin
      fail("no read after the refused base writes, so the base they left was not used");
    end else begin
      note($sformatf("S1 base rewrite: both refused writes set STATUS bit 4, %0d reads after them used the old base",
                     reads_issued - reads_before_release));
    end
    csr_write_register(REG_CTRL, 32'd1);
    csr_expect(REG_STATUS, 32'd0, 32'h30);

    note("S1 base rewrite: graph changed in memory under the same base, then the same base written again");
    graph_in_use = 1;
    csr_write_register(REG_BASE_LO, {GRAPH_BASE[0][31:7], 7'd0});
    run_phase(5);
    if (node_reads[node] != reads_before + 4) begin
      fail($sformatf("node %h was read %0d times under four base writes, expected 4", node,
                     node_reads[node] - reads_before));
    end else begin
      note($sformatf("S1 base rewrite: node %h read once after each of four taken base writes", node));
    end
    check_counters();
  endtask

  // Filter collisions, aliases, dead ends and reused slots
  task automatic test_filter();
    power_up();
    note("32 new IDs in one filter set, aliases, a clique, a dead end, hop limit 0, IDs with hashed tag 0");
    run_phase(0);
    note("S2 filter: slots 0, 5, 9, 13, 18 and 27 reused, 0 and 13 by the same query as before");
    run_phase(1);

    note("rates: one query a slice in turn, alone, with every agent at its fastest");
    read_latency_max = 1;
    array_latency_max = 1;
    arready_percent = 100;
    rvalid_percent = 100;
    dreq_ready_percent = 100;
    dret_valid_percent = 100;
    qres_ready_percent = 100;
    command_gap_max = 0;
    for (int record = 0; record < records; record++) begin
      if (record_phase(record) == 2) begin
        check_rates(record);
      end
    end
    if (zero_tags_checked < 48) begin
      fail($sformatf("only %0d requested IDs with hashed tag 0 were checked, expected at least 48", zero_tags_checked));
    end else begin
      note($sformatf("S2 filter: %0d requested IDs with hashed tag 0 checked against the model", zero_tags_checked));
    end
    check_counters();
  endtask

  // Rates of the filter on a line of 32 new IDs and of the drain of 64 entries
  // The bounds are the RTL's times with a margin of about a quarter. A filter
  // at half its rate, or a drain that reads a row for each word, exceeds them.
  localparam int FILTER_LIMIT = 96;
  localparam int DRAIN_LIMIT = 288;

  task automatic check_rates(int record);
    int slot;
    logic [31:0] node;
    int reads_before;
    longint unsigned line_end;
    longint unsigned batch_cycles [4];
    slot = record_slot(record);
    node = record_entry(record);
    reads_before = node_reads.exists(node) ? node_reads[node] : 0;
    send_command(record);
    wait_idle();

    // Requests 1 to 4 are the four batches of the entry node's line
    if (!node_reads.exists(node) || node_reads[node] != reads_before + 1
        || slot_request_cycles[slot].size() < 5) begin
      fail($sformatf("rates: slot %0d has no read of node %h or fewer than five requests", slot, node));
      return;
    end
    line_end = read_end_cycle[node];
    for (int batch = 0; batch < 4; batch++) begin
      batch_cycles[batch] = slot_request_cycles[slot][batch + 1] - line_end;
    end
    note($sformatf("rates: slot %0d, batches of the line at %0d, %0d, %0d and %0d cycles, 64 entries in %0d",
                   slot, batch_cycles[0], batch_cycles[1], batch_cycles[2], batch_cycles[3],
                   slot_result_cycles[slot]));
    if (batch_cycles[3] > FILTER_LIMIT) begin
      fail($sformatf("slot %0d sent the last batch of a line of 32 new IDs %0d cycles after the line, above %0d",
                     slot, batch_cycles[3], FILTER_LIMIT));
    end
    if (slot_result_cycles[slot] > DRAIN_LIMIT) begin
      fail($sformatf("slot %0d took %0d cycles from the header to the last of 64 entry beats, above %0d",
                     slot, slot_result_cycles[slot], DRAIN_LIMIT));
    end
  endtask

  // Error responses, rejections, short results and run enable off
  task automatic test_errors();
    int busy_record [$];
    logic [31:0] value;
    power_up();

    note("AXI error responses, three queries on one failing node");
    read_latency_max = 250;
    command_gap_max = 0;
    run_phase(0);
    read_latency_max = 100;
    command_gap_max = 8;

    note("commands with bad fields, and reserved bits set");
    run_phase(1);

    note("commands for busy slots");
    for (int record = 0; record < records; record++) begin
      if (record_phase(record) == 2) begin
        busy_record.push_back(record);
      end
    end
    qres_hold = 1'b1;
    send_command(busy_record[0]);
    send_command(busy_record[1], 1'b0);
    repeat (20) @(posedge clk);
    qres_hold = 1'b0;
    send_command(busy_record[2]);
    send_command(busy_record[3], 1'b0);
    begin
      int slot;
      int waited;
      slot = record_slot(busy_record[3]);
      waited = 0;
      while (pending_busy[slot] > 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (!slot_active[slot] || pending_busy[slot] > 0) begin
        fail($sformatf("BUSY result of slot %0d waited for the running query", slot));
      end
    end
    wait_idle();

    // One query at a time, so that a beat after the last one finds no result due
    note("S4 short result: results shorter than K and an error result, one at a time, with a stray return");
    fork
      begin
        repeat (100) @(posedge clk);
        send_bogus_return = 1'b1;
      end
    join_none
    for (int record = 0; record < records; record++) begin
      if (record_phase(record) == 3) begin
        send_command(record);
        wait_idle();
        repeat (64) @(posedge clk);
      end
    end

    note("S6 run enable: off while eight queries run, with a command held");
    send_phase(4);
    repeat (100) @(posedge clk);
    begin
      int running_at_off;
      csr_write_register(REG_CTRL, 32'd0);
      running_at_off = active_queries;
      ready_low_reason = "run enable off";
      ready_low_cycles = 0;
      ready_low_expected = 1'b1;
      csr_read(REG_STATUS, value);
      if (running_at_off == 0 || value[0] !== 1'b1) begin
        fail($sformatf("STATUS %h with %0d queries running when run enable went off", value, running_at_off));
      end
      fork
        send_phase(5);
      join_none
      wait_idle();
      repeat (200) @(posedge clk);
      if (command_taken) begin
        fail("command taken with run enable off");
      end
      ready_low_expected = 1'b0;
      note($sformatf("S6 run enable: %0d running queries finished, qcmd_ready low for %0d cycles, held command waited",
                     running_at_off, ready_low_cycles));
    end
    csr_write_register(REG_CTRL, 32'd1);
    wait (command_taken);
    wait_idle();

    note("unmapped addresses and read-only registers");
    foreach (UNMAPPED[position]) begin
      csr_write_register(UNMAPPED[position], $urandom);
      csr_expect(UNMAPPED[position], 32'd0);
    end
    csr_write_register(REG_ID, 32'd0);
    csr_expect(REG_ID, ID_VALUE);
    csr_write_register(REG_DISTANCES, 32'd0);
    csr_write_register(REG_BIST_FAIL, 32'hFFFF_FFFF);
    csr_expect(REG_BIST_FAIL, 32'd0);
    check_counters();
  endtask

  // Memory BIST, refused and run, with a command held during it
  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] expected_fail;
    longint unsigned busy_read_cycle;
    bit fault_run;

    // The cache tag is memory 20, queue bank B of slice 1 memory 5
    fault_run = $test$plusargs("tag_fault") || $test$plusargs("queue_fault");
    expected_fail = ($test$plusargs("tag_fault") ? 32'h0010_0000 : 32'd0)
                    | ($test$plusargs("queue_fault") ? 32'h0000_0020 : 32'd0);

    // Take the expected BIST_FAIL of a fault placed in one memory by name
    if ($value$plusargs("bist_expect=%h", expected_fail)) begin
      fault_run = 1'b1;
    end
    power_up();

    // Returns are held so that the queries are still active at the BIST start
    if (!fault_run) begin
      note("S6 BIST: start refused while queries are active with run enable off");
      hold_returns = 1'b1;
      fork
        send_phase(0);
      join_none
      wait (active_queries == 4);
      csr_write_register(REG_CTRL, 32'd0);
      csr_write_register(REG_CTRL, 32'd2);
      csr_expect(REG_STATUS, 32'h21, 32'h2D);
      hold_returns = 1'b0;
      csr_write_register(REG_CTRL, 32'd1);
      wait_idle();
      csr_expect(REG_STATUS, 32'h00, 32'h2D);
      note("S6 BIST: refused start left the four queries running, and their results were checked");
    end

    note("BIST start with run enable on is refused");
    csr_write_register(REG_CTRL, 32'd3);
    csr_expect(REG_STATUS, 32'h20, 32'h2C);
    csr_write_register(REG_CTRL, 32'd0);
    csr_expect(REG_STATUS, 32'h00, 32'h30);

    note("BIST run");
    bist_ready_cycle = 0;
    bist_ready_watch = 1'b1;
    csr_write_register(REG_CTRL, 32'd2);
    csr_expect(REG_CTRL, 32'd0);
    csr_read(REG_STATUS, value);
    if (value[2] !== 1'b1 && value[3] !== 1'b1) begin
      fail($sformatf("STATUS %h shows no BIST after its start", value));
    end
    busy_read_cycle = cycle;
    if (!fault_run) begin
      csr_write_register(REG_CTRL, 32'd1);
      fork
        send_phase(1);
      join_none
    end

    wait_bist_done(busy_read_cycle);
    check_bist_fail(expected_fail);

    if (!fault_run) begin
      wait (command_taken);
      if (accept_cycle[$] < busy_read_cycle) begin
        fail($sformatf("command taken in cycle %0d, while BIST or clearing ran in cycle %0d",
                       accept_cycle[$], busy_read_cycle));
      end
      if (bist_ready_cycle <= busy_read_cycle) begin
        fail($sformatf("qcmd_ready high in cycle %0d, while BIST or clearing ran in cycle %0d",
                       bist_ready_cycle, busy_read_cycle));
      end else begin
        note($sformatf("S6 BIST: qcmd_ready low until cycle %0d, after the last busy STATUS read in cycle %0d",
                       bist_ready_cycle, busy_read_cycle));
        note($sformatf("S6 BIST: held command taken in cycle %0d", accept_cycle[$]));
      end
      wait_idle();
      note("queries after BIST on the nodes cached before it");
      run_phase(2);

      // A second run must start its march from the first element again
      note("second BIST run, after traffic has filled the memories");
      csr_write_register(REG_CTRL, 32'd0);
      csr_write_register(REG_CTRL, 32'd2);
      wait_bist_done(busy_read_cycle);
      check_bist_fail(32'd0);
      csr_write_register(REG_CTRL, 32'd1);
      run_phase(3);
      check_counters();
    end
  endtask

  task automatic check_bist_fail(logic [31:0] expected);
    logic [31:0] value;
    csr_read(REG_BIST_FAIL, value);
    note($sformatf("BIST_FAIL reads %h, expected %h", value, expected));
    if (value !== expected) begin
      fail($sformatf("BIST_FAIL reads %h, expected %h", value, expected));
    end
  endtask

  task automatic wait_bist_done(inout longint unsigned busy_read_cycle);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      csr_start_cycle = cycle;
      csr_read(REG_STATUS, value);
      if (value[2] === 1'b1 || value[1] === 1'b1) begin
        busy_read_cycle = csr_start_cycle;
      end
      polls++;
    end while (!(value[3] === 1'b1 && value[2] === 1'b0 && value[1] === 1'b0) && polls < 3000);
    if (polls == 3000) begin
      fail($sformatf("BIST not done, STATUS %h", value));
    end
    note($sformatf("BIST done after %0d status reads", polls));
  endtask

  // Random traffic with moderate back-pressure
  task automatic test_random();
    read_latency_max = $urandom_range(150, 20);
    array_latency_max = $urandom_range(100, 10);
    arready_percent = $urandom_range(100, 50);
    rvalid_percent = $urandom_range(100, 50);
    dreq_ready_percent = $urandom_range(100, 50);
    dret_valid_percent = $urandom_range(100, 50);
    qres_ready_percent = $urandom_range(100, 40);
    command_gap_max = $urandom_range(20, 0);
    power_up();
    run_phase(0);
    check_counters();
  endtask

  // Watchdog
  int watchdog_cycles = 60000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    while (cycle < longint'(watchdog_cycles)) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    report_open();
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Run the test named on the command line
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $timeformat(-9, 1, " ns", 10);
    $display("[0 ns] %s: clock period %0.3f ns", test_name, period_ns);
    load_graph("tests/cases/graph.hex");
    load_case(test_name);

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "register_reset": test_register_reset();
      "register_phases": test_register_phases();
      "backpressure": test_backpressure();
      "cache": test_cache();
      "filter": test_filter();
      "errors": test_errors();
      "bist": test_bist();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    note($sformatf("%0d commands taken, %0d results checked, %0d cycles", accepted_count, results_count, cycle));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
