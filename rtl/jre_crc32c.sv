// CRC32C of a page, 128 bits per cycle in a data-term stage and a fold stage.
module jre_crc32c (
  input  logic         clk_core,
  input  logic         core_rst_n,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_end,

  output logic         check_valid,
  output logic         check_match
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;   // Castagnoli, reflected
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;

  // Shift bits into a reflected CRC register, least significant bit first
  function automatic logic [31:0] shift_in(input logic [31:0] state, input logic [127:0] data, input int count);
    logic [31:0] value;
    logic        feedback;
    value = state;
    for (int i = 0; i < count; i++) begin
      feedback = value[0] ^ data[i];
      value = value >> 1;
      if (feedback) begin
        value = value ^ POLYNOMIAL;
      end
    end
    return value;
  endfunction

  // Column j of each matrix is the response to input bit j alone
  function automatic logic [31:0][127:0] data_matrix();
    logic [31:0][127:0] matrix;
    logic [31:0]        response;
    matrix = '0;
    for (int j = 0; j < 128; j++) begin
      response = shift_in(32'd0, 128'd1 << j, 128);
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = response[i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0][31:0] state_matrix();
    logic [31:0][31:0] matrix;
    logic [31:0]       response;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      response = shift_in(32'd1 << j, 128'd0, 128);
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = response[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][127:0] DATA_MATRIX = data_matrix();
  localparam logic [31:0][31:0]  STATE_MATRIX = state_matrix();
  localparam logic [31:0]        INITIAL_TERM = shift_in(INITIAL, 128'd0, 128);

  // The trailer is folded in whole, its stored CRC included. The register
  // then holds this residue exactly when bits 127:96 carry the CRC of all
  // bytes before them, so no final XOR or 96-bit fold is needed.
  localparam logic [31:0]        RESIDUE = shift_in(32'hFFFFFFFF, 128'd0, 32);

  logic [31:0] data_term;
  logic        term_valid;
  logic        term_first;
  logic        term_end;
  logic [31:0] state;
  logic [31:0] state_term;
  logic [31:0] next_state;

  // DATA TERM
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 32; i++) begin
      data_term[i] <= ^(beat_data & DATA_MATRIX[i]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_end <= 1'b0;
    end
    else begin
      term_valid <= beat_valid;
      term_first <= beat_first;
      term_end <= beat_end;
    end
  end

  // FOLD
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_term[i] = ^(state & STATE_MATRIX[i]);
    end
  end

  assign next_state = (term_first ? INITIAL_TERM : state_term) ^ data_term;

  always_ff @(posedge clk_core) begin
    if (term_valid) begin
      state <= next_state;
    end
  end

  // COMPARE
  assign check_valid = term_valid & term_end;
  assign check_match = (next_state == RESIDUE);

endmodule
