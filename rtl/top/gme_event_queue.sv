module gme_event_queue #(
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_kind,
  input  logic       discard_all,
  input  logic       pop,
  output logic [1:0] head_kind,
  output logic       head_discard,
  output logic       valid,
  output logic       space
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [1:0] EVENT_RESPONSE = 2'd2;

  logic [DEPTH-1:0][1:0]    kind;
  logic [DEPTH-1:0]         discard;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;

  assign head_kind = kind[read_pointer];
  assign head_discard = discard[read_pointer];
  assign valid = count != '0;
  assign space = count != (POINTER_WIDTH + 1)'(DEPTH);

  // event kinds
  always_ff @(posedge clk) begin
    if (push) begin
      kind[write_pointer] <= push_kind;
    end
  end

  // a flush marks every waiting RE and RB event as discarded, but responses
  // stay because every packet must be answered
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (discard_all && kind[entry] != EVENT_RESPONSE) begin
        discard[entry] <= 1'b1;
      end
    end

    if (push) begin
      discard[write_pointer] <= 1'b0;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
    end
  end

endmodule
