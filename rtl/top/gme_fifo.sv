module gme_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             valid,
  output logic             full
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] CAPACITY = COUNT_WIDTH'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [COUNT_WIDTH-1:0]      count;

  assign head = storage[read_pointer];
  assign valid = count != '0;
  assign full = count == CAPACITY;

  // one gated register per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    gme_clock_gate gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_WIDTH'(entry)),
      .scan_en(scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end

      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

endmodule
