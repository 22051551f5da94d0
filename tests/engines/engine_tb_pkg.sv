// ============================================================================
// engine_tb_pkg.sv
// Register images and lane layouts for the engine benches
// ============================================================================
package engine_tb_pkg;

  typedef logic [2047:0] image_t;
  typedef logic [63:0]   slice_t [4][8];

  function automatic int element_bits(input bit wide);
    return wide ? 32 : 16;
  endfunction

  function automatic int vlmax(input bit wide);
    return wide ? 64 : 128;
  endfunction

  // Element i lives in lane i mod 4 as lane element i div 4, which sits in
  // word (i div 4) div (64 / W) at position (i div 4) mod (64 / W).
  function automatic slice_t layout(input image_t image, input bit wide);
    slice_t slice;
    int     bits = element_bits(wide);
    int     per_word = 64 / bits;

    for (int element = 0; element < 2048 / bits; element++) begin
      int lane = element % 4;
      int lane_element = element / 4;
      int word = lane_element / per_word;
      int position = lane_element % per_word;

      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        slice[lane][word][bits*position + bit_index] = image[bits*element + bit_index];
      end
    end

    return slice;
  endfunction

  function automatic image_t image_of(input slice_t slice, input bit wide);
    image_t image;
    int     bits = element_bits(wide);
    int     per_word = 64 / bits;

    for (int element = 0; element < 2048 / bits; element++) begin
      int lane = element % 4;
      int lane_element = element / 4;
      int word = lane_element / per_word;
      int position = lane_element % per_word;

      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        image[bits*element + bit_index] = slice[lane][word][bits*position + bit_index];
      end
    end

    return image;
  endfunction

  function automatic logic [31:0] element_of(input image_t image, input bit wide, input int element);
    logic [31:0] value = '0;

    for (int bit_index = 0; bit_index < element_bits(wide); bit_index++) begin
      value[bit_index] = image[element_bits(wide)*element + bit_index];
    end

    return value;
  endfunction

  function automatic image_t with_element(input image_t image, input bit wide, input int element, input logic [31:0] value);
    image_t result = image;

    for (int bit_index = 0; bit_index < element_bits(wide); bit_index++) begin
      result[element_bits(wide)*element + bit_index] = value[bit_index];
    end

    return result;
  endfunction

  // Masked lane write: mask bit p covers position p at the word's width
  function automatic logic [63:0] masked_word(input logic [63:0] old_word, input logic [63:0] data,
                                             input bit wide, input logic [3:0] mask);
    logic [63:0] result = old_word;
    int          bits = element_bits(wide);

    for (int position = 0; position < 64 / bits; position++) begin
      if (mask[position]) begin
        for (int bit_index = 0; bit_index < bits; bit_index++) begin
          result[bits*position + bit_index] = data[bits*position + bit_index];
        end
      end
    end

    return result;
  endfunction

  function automatic image_t random_image();
    image_t image;

    for (int index = 0; index < 64; index++) begin
      image[32*index +: 32] = $urandom();
    end

    return image;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;

    for (int index = 0; index < 8; index++) begin
      beat[32*index +: 32] = $urandom();
    end

    return beat;
  endfunction

  // Vector length with the edges weighted up
  function automatic int random_vl(input bit wide);
    int limit = vlmax(wide);
    int choice = $urandom_range(0, 9);

    case (choice)
      0:       return 1;
      1:       return limit;
      2:       return limit - 1;
      3:       return 16 * $urandom_range(1, limit / 16);
      4:       return $urandom_range(1, 8);
      default: return $urandom_range(1, limit);
    endcase
  endfunction

endpackage
