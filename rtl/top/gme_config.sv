module gme_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        packet_valid,
  input  logic [44:0] packet_data,
  input  logic        packet_last,
  input  logic        packet_in_rb,
  input  logic        set_partial_re,
  input  logic        set_est_framing,
  input  logic        set_sample_framing,
  input  logic        set_resync,
  input  logic        count_re,
  input  logic        count_rb,
  output logic [47:0] response,
  output logic [63:0] mask,
  output logic        gram_enable
);

  localparam logic [31:0] IDENTIFIER = 32'h474D4503;

  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
  localparam logic [3:0] ADDRESS_MASK_LO = 4'h2;
  localparam logic [3:0] ADDRESS_MASK_HI = 4'h3;
  localparam logic [3:0] ADDRESS_STATUS = 4'h4;
  localparam logic [3:0] ADDRESS_RE_COUNT = 4'h5;
  localparam logic [3:0] ADDRESS_RB_COUNT = 4'h6;
  localparam logic [3:0] ADDRESS_ERRORS = 4'h7;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_IN_RB = 3'd1;
  localparam logic [2:0] STATUS_ADDRESS = 3'd2;
  localparam logic [2:0] STATUS_FORMAT = 3'd3;

  logic [31:0] write_data;
  logic [7:0]  tag;
  logic [3:0]  address;
  logic        write;
  logic        known;
  logic        writable;
  logic [2:0]  status;
  logic [31:0] read_data;
  logic [31:0] response_data;
  logic        apply;
  logic [4:0]  sticky;
  logic [4:0]  sticky_set;
  logic [4:0]  sticky_clear;
  logic [31:0] re_count;
  logic [31:0] rb_count;
  logic [31:0] mask_low;
  logic [31:0] mask_high;
  logic [15:0] sample_errors;
  logic [15:0] estimate_errors;

  assign write_data = packet_data[31:0];
  assign tag = packet_data[39:32];
  assign address = packet_data[43:40];
  assign write = packet_data[44];

  // decode
  assign known = address <= ADDRESS_ERRORS;
  assign writable = address == ADDRESS_CONTROL || address == ADDRESS_MASK_LO || address == ADDRESS_MASK_HI || address == ADDRESS_STATUS;

  always_comb begin
    if (!packet_last) begin
      status = STATUS_FORMAT;
    end else if (packet_in_rb) begin
      status = STATUS_IN_RB;
    end else if (!known || (write && !writable)) begin
      status = STATUS_ADDRESS;
    end else begin
      status = STATUS_OK;
    end
  end

  assign apply = packet_valid && write && status == STATUS_OK;

  // read mux
  always_comb begin
    case (address)
      ADDRESS_ID: read_data = IDENTIFIER;
      ADDRESS_CONTROL: read_data = {31'd0, gram_enable};
      ADDRESS_MASK_LO: read_data = mask_low;
      ADDRESS_MASK_HI: read_data = mask_high;
      ADDRESS_STATUS: read_data = {27'd0, sticky};
      ADDRESS_RE_COUNT: read_data = re_count;
      ADDRESS_RB_COUNT: read_data = rb_count;
      ADDRESS_ERRORS: read_data = {estimate_errors, sample_errors};
      default: read_data = 32'd0;
    endcase
  end

  // response beat
  assign response_data = status != STATUS_OK ? 32'd0 : write ? write_data : read_data;
  assign response = {status, write, address, tag, response_data};

  // control and mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_enable <= 1'b1;
      mask_low <= 32'd0;
      mask_high <= 32'd0;
    end else if (apply) begin
      if (address == ADDRESS_CONTROL) begin
        gram_enable <= write_data[0];
      end

      if (address == ADDRESS_MASK_LO) begin
        mask_low <= write_data;
      end

      if (address == ADDRESS_MASK_HI) begin
        mask_high <= write_data;
      end
    end
  end

  assign mask = {mask_high, mask_low};

  // sticky status, a new error wins over a clear in the same cycle
  assign sticky_set = {set_resync, set_sample_framing, set_est_framing, packet_valid && status != STATUS_OK, set_partial_re};
  assign sticky_clear = apply && address == ADDRESS_STATUS ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 5'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_count <= 32'd0;
      rb_count <= 32'd0;
    end else begin
      re_count <= re_count + 32'(count_re);
      rb_count <= rb_count + 32'(count_rb);
    end
  end

  // framing error counts, held at their maximum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_errors <= 16'd0;
      estimate_errors <= 16'd0;
    end else begin
      if (set_sample_framing && sample_errors != 16'hFFFF) begin
        sample_errors <= sample_errors + 16'd1;
      end

      if (set_est_framing && estimate_errors != 16'hFFFF) begin
        estimate_errors <= estimate_errors + 16'd1;
      end
    end
  end

endmodule
