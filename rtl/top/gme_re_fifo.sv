module gme_re_fifo #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic         write,
  input  logic         commit,
  input  logic         drop,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic         skip,
  output logic [127:0] head,
  output logic         space
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int SUM_WIDTH = POINTER_WIDTH + 1;
  localparam logic [SUM_WIDTH-1:0] WRAP = SUM_WIDTH'(DEPTH);
  localparam logic [SUM_WIDTH-1:0] CAPACITY = SUM_WIDTH'(DEPTH);

  logic [DEPTH-1:0][127:0]  storage;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [SUM_WIDTH-1:0]     count;
  logic [2:0]               pending;
  logic [SUM_WIDTH-1:0]     write_advance;
  logic [SUM_WIDTH-1:0]     write_rollback;
  logic [SUM_WIDTH-1:0]     read_advance;
  logic [SUM_WIDTH-1:0]     dropped;
  logic [SUM_WIDTH-1:0]     consumed;

  assign head = storage[read_pointer];
  assign space = count != CAPACITY;

  // Beat storage. An entry loads on every beat that the sample input takes
  // into an RB, written or not, because the entry at the write pointer is
  // free and only a write moves the pointer. The clock gates' enables then
  // need not wait for the flush, the latest input of a write at SS.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic         entry_clk;
    logic [127:0] entry_data;

    gme_clock_gate gate (
      .clk(clk),
      .enable(load && write_pointer == POINTER_WIDTH'(entry)),
      .scan_en(scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // pointer arithmetic modulo the depth
  assign write_advance = SUM_WIDTH'(write_pointer) + 1'b1;
  assign write_rollback = SUM_WIDTH'(write_pointer) + WRAP - SUM_WIDTH'(pending);
  assign read_advance = SUM_WIDTH'(read_pointer) + SUM_WIDTH'(read) + (skip ? SUM_WIDTH'(8) : '0);
  assign dropped = drop ? SUM_WIDTH'(pending) : '0;
  assign consumed = SUM_WIDTH'(read) + (skip ? SUM_WIDTH'(8) : '0);

  // a partial RE is removed by moving the write pointer back over its beats,
  // and a discarded RE by moving the read pointer over eight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pending <= '0;
    end else begin
      if (drop) begin
        write_pointer <= POINTER_WIDTH'(write_rollback >= WRAP ? write_rollback - WRAP : write_rollback);
        pending <= '0;
      end else if (write) begin
        write_pointer <= POINTER_WIDTH'(write_advance >= WRAP ? write_advance - WRAP : write_advance);
        pending <= commit ? '0 : pending + 1'b1;
      end

      read_pointer <= POINTER_WIDTH'(read_advance >= WRAP ? read_advance - WRAP : read_advance);
      count <= count + SUM_WIDTH'(write && !drop) - consumed - dropped;
    end
  end

endmodule
