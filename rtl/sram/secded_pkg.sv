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

  // Zero is good. Weights 1 and 3 and the eight weight-5 columns are single errors.
  function automatic logic [1:0] syndrome_status(logic [7:0] syndrome);
    logic column;

    column = 1'b0;
    for (int i = 56; i < 64; i++) column |= syndrome == COLUMNS[8 * i +: 8];
    if (syndrome == 8'h00) return STATUS_GOOD;
    if ($countones(syndrome) == 1 || $countones(syndrome) == 3 || column) return STATUS_CORRECTED;
    return STATUS_UNCORRECTABLE;
  endfunction

  // Status of every syndrome as a table, so that synthesis sees an 8-input function rather than
  // the adders of the weight count
  function automatic logic [511:0] status_table();
    logic [511:0] statuses;

    for (int value = 0; value < 256; value++) statuses[2 * value +: 2] = syndrome_status(8'(value));
    return statuses;
  endfunction

  localparam logic [511:0] STATUSES = status_table();

  // Corrected data and status from a stored word and its syndrome
  function automatic logic [65:0] correct(logic [63:0] data, logic [7:0] syndrome);
    logic [63:0] flip;

    for (int i = 0; i < 64; i++) flip[i] = syndrome == COLUMNS[8 * i +: 8];
    return {STATUSES[2 * syndrome +: 2], data ^ flip};
  endfunction

endpackage
