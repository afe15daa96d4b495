// ============================================================================
// lmt_ecc_pkg.sv : (128,120) SEC-DED code positions and masks
// ============================================================================

package lmt_ecc_pkg;

  import lmt_pkg::*;

  localparam int CHECK_W = 7;

  // code position of data bit, counting positions that are not powers of two
  function automatic logic [CHECK_W-1:0] code_position(input int bit_index);
    logic [CHECK_W-1:0] position;
    int count;
    position = '0;
    count = 0;
    for (int candidate = 3; candidate < 128; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == bit_index) begin
          position = CHECK_W'(candidate);
        end
        count++;
      end
    end
    return position;
  endfunction

  // data bits covered by check bit
  function automatic logic [ENTRY_W-1:0] check_mask(input logic [2:0] check_index);
    logic [ENTRY_W-1:0] mask;
    logic [CHECK_W-1:0] position;
    for (int bit_index = 0; bit_index < ENTRY_W; bit_index++) begin
      position = code_position(bit_index);
      mask[bit_index] = position[check_index];
    end
    return mask;
  endfunction

  // data bits that reach the overall parity an odd number of times
  function automatic logic [ENTRY_W-1:0] parity_mask();
    logic [ENTRY_W-1:0] mask;
    logic [CHECK_W-1:0] position;
    for (int bit_index = 0; bit_index < ENTRY_W; bit_index++) begin
      position = code_position(bit_index);
      mask[bit_index] = ~(^position);
    end
    return mask;
  endfunction

  // error injection: [6:0] position A, [7] enable A, [14:8] position B, [15] enable B
  function automatic logic [WORD_W-1:0] inject_mask(input logic [INJECT_W-1:0] inject);
    logic [WORD_W-1:0] mask;
    mask = '0;
    if (inject[7]) begin
      mask[inject[6:0]] = 1'b1;
    end
    if (inject[15]) begin
      mask[inject[14:8]] = 1'b1;
    end
    return mask;
  endfunction

endpackage
