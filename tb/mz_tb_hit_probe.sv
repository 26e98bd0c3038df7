// Cache hit and merge timer of one slice

`timescale 1ns/1ps

module mz_tb_hit_probe #(
  parameter int SLICE = 0
) (
  input  logic       clk,
  input  logic       rst_n,

  // Slice request register and line buffer write
  input  logic       req_valid,
  input  logic [2:0] req_query,
  input  logic       line_write,
  input  logic [2:0] line_query,
  input  logic       line_error,
  input  logic       line_held,

  // Activity anywhere else that can delay a hit
  input  logic [3:0] requests,
  input  logic [3:0] lines,
  input  logic [2:0] own_line_query,
  input  logic       reads_busy,

  // Merger start and end
  input  logic       merge_start,
  input  logic       merge_batch,
  input  logic       merge_done
);

  longint unsigned edge_count = 0;

  // Open requests of the eight queries
  bit              open [8] = '{default: 1'b0};
  bit              quiet [8] = '{default: 1'b0};
  longint unsigned start_edge [8];

  int hits_quiet = 0;
  int hits_busy = 0;
  int longest_quiet = 0;
  int longest_busy = 0;

  bit              merging = 1'b0;
  longint unsigned merge_edge = 0;
  int merges = 0;
  int longest_merge = 0;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n !== 1'b1) begin
      open = '{default: 1'b0};
      merging = 1'b0;
    end else begin
      // Any other request, line or AXI read in flight makes an open request contended
      for (int query = 0; query < 8; query++) begin
        if (open[query]) begin
          if (reads_busy || (requests & ~(4'b1 << SLICE)) != '0 || (requests[SLICE] && req_query != 3'(query))
              || (lines & ~(4'b1 << SLICE)) != '0 || (lines[SLICE] && own_line_query != 3'(query))) begin
            quiet[query] = 1'b0;
          end
        end
      end

      // The request register holds a new request, so it was loaded at the edge before this one
      if (req_valid === 1'b1) begin
        open[req_query] = 1'b1;
        start_edge[req_query] = edge_count - 1;
        quiet[req_query] = !reads_busy && !line_held && lines == '0 && requests == (4'b1 << SLICE);
      end

      // The first four IDs are written into the line buffer at this edge, and an error line is no hit
      if (line_write === 1'b1 && open[line_query]) begin
        int cycles;
        cycles = int'(edge_count - start_edge[line_query]);
        open[line_query] = 1'b0;
        if (line_error !== 1'b1 && quiet[line_query]) begin
          hits_quiet++;
          if (cycles > longest_quiet) begin
            longest_quiet = cycles;
          end
          if (hits_quiet <= 3) begin
            $display("[%0t] hit probe: slice %0d query %0d, hit without contention in %0d cycles", $realtime, SLICE,
                     line_query, cycles);
          end
        end else if (line_error !== 1'b1) begin
          hits_busy++;
          if (cycles > longest_busy) begin
            longest_busy = cycles;
          end
        end
      end

      // Batch merges, from the edge that starts one to the edge that ends it
      if (merge_done === 1'b1 && merging) begin
        merging = 1'b0;
        merges++;
        if (int'(edge_count - merge_edge) > longest_merge) begin
          longest_merge = int'(edge_count - merge_edge);
        end
      end
      if (merge_start === 1'b1 && merge_batch === 1'b1) begin
        merging = 1'b1;
        merge_edge = edge_count;
      end
    end
  end

endmodule
