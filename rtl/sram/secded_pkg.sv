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

endpackage
