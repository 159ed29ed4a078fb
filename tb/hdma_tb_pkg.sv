// Block code of the histogram packets
`timescale 1ns/1ps

package hdma_tb_pkg;

  localparam int ZONES = 16;
  localparam int BINS = 256;
  localparam int LANES = 4;

  // Give the zone of each packet in a frame set
  function automatic int zone_in_turn(input int index);
    return 4 * (index % 4) + index / 4;
  endfunction

  function automatic int bit_width(input int unsigned value);
    int width = 0;
    while (value != 0) begin
      width++;
      value >>= 1;
    end
    return width;
  endfunction

  function automatic int size_code(input int block_bins);
    if (block_bins == 8) return 0;
    if (block_bins == 16) return 1;
    return 2;
  endfunction

  function automatic int max_packet_words(input int block_bins);
    int blocks = BINS / block_bins;
    return 1 + (blocks * (5 + 16 * block_bins) + 31) / 32;
  endfunction

  // Append a field to a bit stream, bit 0 first
  function automatic void put_field(inout bit stream[$], input int unsigned value, input int length);
    for (int i = 0; i < length; i++) stream.push_back(value[i]);
  endfunction

  // Encode one zone and note the packer pointer at every block tag
  function automatic void encode_zone(input int block_bins, input bit raw, input int unsigned histogram[BINS],
                                      output logic [31:0] words[$], output int tag_pointers[$],
                                      output int tag_widths[$]);
    bit stream[$];
    int blocks = BINS / block_bins;
    int run = 0;
    int pointer = 0;
    words = {};
    tag_pointers = {};
    tag_widths = {};

    for (int block = 0; block < blocks; block++) begin
      int unsigned largest = 0;
      int width;
      int plane_bits;
      int groups;
      for (int k = 0; k < block_bins; k++)
        if (histogram[block * block_bins + k] > largest) largest = histogram[block * block_bins + k];
      width = raw ? 16 : bit_width(largest);

      // Collect empty blocks into runs
      if (width == 0) begin
        run++;
        if (run == 15) begin
          put_field(stream, 31, 5);
          pointer += 5;
          if (pointer >= 32) pointer -= 32;
          run = 0;
        end
        continue;
      end
      if (run != 0) begin
        put_field(stream, 16 + run, 5);
        pointer += 5;
        if (pointer >= 32) pointer -= 32;
        run = 0;
      end

      // Tag and planes
      tag_pointers.push_back(pointer);
      tag_widths.push_back(width);
      put_field(stream, width, 5);
      for (int plane = 0; plane < width; plane++)
        for (int k = 0; k < block_bins; k++)
          stream.push_back(histogram[block * block_bins + k][plane]);

      // Follow the packer through the data units of the block
      plane_bits = width * block_bins;
      groups = (plane_bits + 31) / 32;
      for (int group = 0; group < groups; group++) begin
        int length = (plane_bits - 32 * group > 32) ? 32 : plane_bits - 32 * group;
        if (group == 0 && pointer <= 27) begin
          pointer += 5 + length;
        end else begin
          if (group == 0) begin
            pointer += 5;
            if (pointer >= 32) pointer -= 32;
          end
          pointer += length;
        end
        if (pointer >= 32) pointer -= 32;
      end
    end
    if (run != 0) put_field(stream, 16 + run, 5);

    // Pack the stream into words and pad the last one
    while (stream.size() % 32 != 0) stream.push_back(1'b0);
    for (int w = 0; w < stream.size() / 32; w++) begin
      logic [31:0] word;
      for (int i = 0; i < 32; i++) word[i] = stream[32 * w + i];
      words.push_back(word);
    end
  endfunction

  // Decode one zone, returning an empty message on success
  function automatic string decode_zone(input int block_bins, input bit raw, input logic [31:0] words[$],
                                        output int unsigned histogram[BINS]);
    int blocks = BINS / block_bins;
    int position = 0;
    int total = 32 * words.size();
    int block = 0;
    for (int i = 0; i < BINS; i++) histogram[i] = 0;

    while (block < blocks) begin
      int unsigned tag = 0;
      if (position + 5 > total) return $sformatf("stream ends before the tag of block %0d", block);
      for (int i = 0; i < 5; i++) tag[i] = words[(position + i) / 32][(position + i) % 32];
      position += 5;
      if (tag == 0) return $sformatf("tag 0 at block %0d", block);
      if (tag > 16) begin
        int count = tag - 16;
        if (raw) return $sformatf("run tag %0d in a RAW packet at block %0d", tag, block);
        if (block + count > blocks) return $sformatf("run of %0d blocks at block %0d passes the end", count, block);
        block += count;
      end else begin
        if (raw && tag != 16) return $sformatf("width %0d in a RAW packet at block %0d", tag, block);
        if (position + tag * block_bins > total)
          return $sformatf("stream ends inside the planes of block %0d", block);
        for (int plane = 0; plane < int'(tag); plane++)
          for (int k = 0; k < block_bins; k++) begin
            bit value = words[position / 32][position % 32];
            histogram[block * block_bins + k][plane] = value;
            position++;
          end
        block++;
      end
    end

    // Padding and length
    if ((position + 31) / 32 != words.size())
      return $sformatf("%0d code words for %0d bits of code", words.size(), position);
    for (int p = position; p < total; p++)
      if (words[p / 32][p % 32] != 1'b0) return $sformatf("padding bit %0d is not zero", p % 32);
    return "";
  endfunction

  // Mark the stream offsets that a block tag can meet within one zone
  // Each block of width w moves the offset by 5 + w * block_bins bits and a run
  // tag by 5, so at 32 bins only a few offsets above 27 can occur at all.
  function automatic void reachable_tag_offsets(input int block_bins, output bit reach[32]);
    int blocks = BINS / block_bins;
    bit state [][32];
    state = new[blocks + 1];
    foreach (reach[p]) reach[p] = 1'b0;
    state[0][0] = 1'b1;
    for (int block = 0; block < blocks; block++) begin
      for (int p = 0; p < 32; p++) begin
        if (!state[block][p]) continue;
        reach[p] = 1'b1;
        for (int width = 1; width <= 16; width++)
          state[block + 1][(p + 5 + width * block_bins) % 32] = 1'b1;
        for (int run = 1; run <= 15 && block + run < blocks; run++)
          state[block + run][(p + 5) % 32] = 1'b1;
      end
    end
  endfunction

endpackage
