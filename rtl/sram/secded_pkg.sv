// Hsiao (72,64) SECDED code of the capture ring
package secded_pkg;

  typedef enum logic [1:0] {
    STATUS_GOOD = 2'd0,
    STATUS_CORRECTED = 2'd1,
    STATUS_UNCORRECTABLE = 2'd2,
    STATUS_INVALID = 2'd3
  } word_status_t;

  // Column h(i) of data bit i: the weight-3 bytes in increasing order, then the first eight of weight 5
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    int               count;

    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        columns[count] = 8'(value);
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 5 && count < 64) begin
        columns[count] = 8'(value);
        count++;
      end
    end
    return columns;
  endfunction

  localparam logic [511:0] COLUMNS = hsiao_columns();

  // Data bits that feed check bit j
  function automatic logic [511:0] check_masks();
    logic [511:0] masks;

    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 64; i++) masks[64 * j + i] = COLUMNS[8 * i + j];
    end
    return masks;
  endfunction

  localparam logic [511:0] MASKS = check_masks();

  function automatic logic [7:0] encode(logic [63:0] data);
    logic [7:0] check;

    for (int j = 0; j < 8; j++) check[j] = ^(data & MASKS[64 * j +: 64]);
    return check;
  endfunction

  // Parity of each quarter of the word for each check bit, so that encode can be split over two
  // cycles
  function automatic logic [31:0] encode_parts(logic [63:0] data);
    logic [31:0] parts;

    for (int j = 0; j < 8; j++) begin
      for (int part = 0; part < 4; part++)
        parts[4 * j + part] = ^(data & MASKS[64 * j +: 64] & (64'hFFFF << (16 * part)));
    end
    return parts;
  endfunction

  // Zero is good. Weights 1 and 3 and the eight weight-5 columns are single errors.
  function automatic logic [1:0] syndrome_status(logic [7:0] syndrome);
    logic column;

    column = 1'b0;
    for (int i = 56; i < 64; i++) column |= syndrome == COLUMNS[8 * i +: 8];
    if (syndrome == 8'h00) return STATUS_GOOD;
    if ($countones(syndrome) == 1 || $countones(syndrome) == 3 || column) return STATUS_CORRECTED;
    return STATUS_UNCORRECTABLE;
  endfunction

  // Corrected data and status from a stored word and its syndrome. The status is built from the
  // column compares rather than from the weight count of syndrome_status, which synthesis would
  // turn into adders or a ROM.
  function automatic logic [65:0] correct(logic [63:0] data, logic [7:0] syndrome);
    logic [63:0] flip;
    logic        check_error;
    logic [1:0]  status;

    for (int i = 0; i < 64; i++) flip[i] = syndrome == COLUMNS[8 * i +: 8];
    check_error = 1'b0;
    for (int j = 0; j < 8; j++) check_error |= syndrome == 8'(1 << j);
    if (syndrome == 8'h00) status = STATUS_GOOD;
    else if (|flip || check_error) status = STATUS_CORRECTED;
    else status = STATUS_UNCORRECTABLE;
    return {status, data ^ flip};
  endfunction

  // The status in two shallow steps for the decoder's pipeline: the weight of each syndrome nibble
  // as a one-hot of 0 to 3 (4 is never needed) and the match with a weight-5 column, then the status
  // from those
  function automatic logic [3:0] nibble_weight(logic [3:0] nibble);
    logic [3:0] weight;

    weight[0] = nibble == 4'h0;
    weight[1] = nibble == 4'h1 || nibble == 4'h2 || nibble == 4'h4 || nibble == 4'h8;
    weight[2] = nibble == 4'h3 || nibble == 4'h5 || nibble == 4'h6 || nibble == 4'h9 || nibble == 4'hA ||
                nibble == 4'hC;
    weight[3] = nibble == 4'h7 || nibble == 4'hB || nibble == 4'hD || nibble == 4'hE;
    return weight;
  endfunction

  function automatic logic wide_column(logic [7:0] syndrome);
    logic match;

    match = 1'b0;
    for (int i = 56; i < 64; i++) match |= syndrome == COLUMNS[8 * i +: 8];
    return match;
  endfunction

  function automatic logic [1:0] status_from_parts(logic [3:0] high, logic [3:0] low, logic wide);
    logic single;

    single = high[0] && (low[1] || low[3]) || high[1] && (low[0] || low[2]) || high[2] && low[1] ||
             high[3] && low[0] || wide;
    if (high[0] && low[0]) return STATUS_GOOD;
    if (single) return STATUS_CORRECTED;
    return STATUS_UNCORRECTABLE;
  endfunction

endpackage
