module gme_sequencer #(
  parameter int MF_CREDITS = 40,
  parameter int GRAM_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         event_valid,
  input  logic [1:0]   event_kind,
  input  logic         event_discard,
  output logic         event_pop,
  input  logic [127:0] fifo_head,
  output logic         fifo_read,
  output logic         fifo_skip,
  input  logic [63:0]  context_mask,
  input  logic         context_gram,
  input  logic [3:0]   context_exponent,
  output logic         context_pop,
  input  logic [47:0]  response_head,
  output logic         response_pop,
  input  logic         next_ready,
  input  logic         next_bank,
  input  logic [3:0]   next_exponent,
  output logic         swap,
  input  logic         mf_credit_return,
  input  logic         gram_credit_return,
  output logic [7:0]   slot_select,
  output logic         slot_gram,
  output logic         slot_bank,
  output logic [7:0]   slot_mask,
  output logic [127:0] slot_data,
  output logic         token_valid,
  output logic [15:0]  token_tag,
  output logic [47:0]  token_data
);

  localparam logic [1:0] EVENT_RE = 2'd0;
  localparam logic [1:0] EVENT_RB = 2'd1;

  localparam logic [1:0] KIND_MF = 2'd0;
  localparam logic [1:0] KIND_GRAM = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  // tile 0 must see the token of output o at edge n + 5 + o, where n is the
  // edge at which it samples slot 0, so steps pass five stages first
  localparam int TOKEN_DELAY = 5;
  localparam int TAG_WIDTH = 14;

  localparam logic [5:0] MF_CREDIT_RESET = 6'(MF_CREDITS);
  localparam logic [3:0] GRAM_CREDIT_RESET = 4'(GRAM_CREDITS);

  logic [5:0]  busy;
  logic [5:0]  mf_credit;
  logic [3:0]  gram_credit;

  logic        slot_active;
  logic        slot_kind_gram;
  logic [2:0]  slot_index;

  logic        current_bank;
  logic [63:0] current_mask;
  logic [4:0]  mf_exponent;

  logic        step_active;
  logic [1:0]  step_kind;
  logic [2:0]  step_row;
  logic [2:0]  step_column;
  logic [4:0]  step_exponent;
  logic        step_last;
  logic [TAG_WIDTH-1:0]   step_tag;
  logic [TOKEN_DELAY-1:0] delayed_valid;
  logic [TAG_WIDTH-1:0]   delayed_tag [TOKEN_DELAY];

  logic        is_re;
  logic        is_rb;
  logic        ready;
  logic        take;
  logic        start_mf;
  logic        start_gram;
  logic        start_response;
  logic [4:0]  gram_exponent;

  // next item, in event order
  assign is_re = event_kind == EVENT_RE;
  assign is_rb = event_kind == EVENT_RB;

  always_comb begin
    if (event_discard) begin
      ready = 1'b1;
    end else if (is_re) begin
      ready = mf_credit >= 6'd8;
    end else if (is_rb) begin
      ready = next_ready && (!context_gram || gram_credit != 4'd0);
    end else begin
      ready = mf_credit != 6'd0;
    end
  end

  assign take = busy == 6'd0 && event_valid && ready;
  assign event_pop = take;
  assign fifo_skip = take && is_re && event_discard;
  assign context_pop = take && is_rb;
  assign swap = take && is_rb && !event_discard;

  assign start_mf = take && is_re && !event_discard;
  assign start_gram = swap && context_gram;
  assign start_response = take && !is_re && !is_rb;

  assign gram_exponent = {next_exponent, 1'b0};

  // schedule: MF 8 cycles, Gram 36, response 1, RB without Gram 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 6'd0;
    end else if (start_mf) begin
      busy <= 6'd7;
    end else if (start_gram) begin
      busy <= 6'd35;
    end else if (busy != 6'd0) begin
      busy <= busy - 6'd1;
    end
  end

  // output credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_credit <= MF_CREDIT_RESET;
      gram_credit <= GRAM_CREDIT_RESET;
    end else begin
      mf_credit <= mf_credit - (start_mf ? 6'd8 : 6'd0) - 6'(start_response) + 6'(mf_credit_return);
      gram_credit <= gram_credit - 4'(start_gram) + 4'(gram_credit_return);
    end
  end

  // RB context, taken with the loaded bank
  always_ff @(posedge clk) begin
    if (swap) begin
      current_mask <= context_mask;
      mf_exponent <= 5'(context_exponent) + 5'(next_exponent);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_bank <= 1'b0;
    end else if (swap) begin
      current_bank <= next_bank;
    end
  end

  // job slots, slot k in the cycle after slot k-1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_index <= 3'd0;
    end else if (start_mf || start_gram) begin
      slot_active <= 1'b1;
      slot_index <= 3'd0;
    end else if (slot_active) begin
      slot_active <= slot_index != 3'd7;
      slot_index <= slot_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_mf || start_gram) begin
      slot_kind_gram <= start_gram;
    end
  end

  assign slot_select = slot_active ? 8'd1 << slot_index : 8'd0;
  assign slot_gram = slot_kind_gram;
  assign slot_bank = current_bank;
  assign slot_mask = current_mask[8*slot_index +: 8];
  assign slot_data = fifo_head;
  assign fifo_read = slot_active && !slot_kind_gram;

  // output steps: MF layers, Gram entries in row order, or one response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active <= 1'b0;
    end else if (start_mf || start_gram || start_response) begin
      step_active <= 1'b1;
    end else if (step_last) begin
      step_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_mf || start_gram || start_response) begin
      step_kind <= start_mf ? KIND_MF : start_gram ? KIND_GRAM : KIND_RESPONSE;
      step_row <= 3'd0;
      step_column <= 3'd0;
      step_exponent <= start_mf ? mf_exponent : start_gram ? gram_exponent : 5'd0;
    end else if (step_kind == KIND_GRAM && step_column != 3'd7) begin
      step_column <= step_column + 3'd1;
    end else if (step_kind == KIND_GRAM) begin
      step_row <= step_row + 3'd1;
      step_column <= step_row + 3'd1;
    end else begin
      step_row <= step_row + 3'd1;
    end
  end

  assign step_last = step_active && (step_kind == KIND_RESPONSE || step_row == 3'd7);

  // tag: kind, index (Gram row and column, or MF layer), exponent, last
  assign step_tag = {step_last, step_exponent, step_kind == KIND_GRAM ? step_row : 3'd0, step_kind == KIND_GRAM ? step_column : step_row, step_kind};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid <= '0;
    end else begin
      delayed_valid <= {delayed_valid[TOKEN_DELAY-2:0], step_active};
    end
  end

  always_ff @(posedge clk) begin
    delayed_tag[0] <= step_tag;

    for (int stage = 1; stage < TOKEN_DELAY; stage++) begin
      delayed_tag[stage] <= delayed_tag[stage-1];
    end
  end

  // chain token into tile 0, a response carries its beat in the token data
  assign response_pop = delayed_valid[TOKEN_DELAY-1] && delayed_tag[TOKEN_DELAY-1][1:0] == KIND_RESPONSE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= delayed_valid[TOKEN_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    token_tag <= {2'b00, delayed_tag[TOKEN_DELAY-1]};
    token_data <= response_pop ? response_head : 48'd0;
  end

endmodule
