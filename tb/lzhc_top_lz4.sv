`timescale 1ns/1ps

package lzhc_top_lz4;

  typedef byte unsigned bytes_t[$];

  // Reads one length byte run after a saturated nibble.
  // Returns -1 when the block ends inside the run.
  function automatic int extend_length(input bytes_t packed_bytes, inout int position, input int base);
    int value;
    byte unsigned next;

    value = base;
    do begin
      if (position >= packed_bytes.size())
        return -1;
      next = packed_bytes[position];
      position++;
      value += int'(next);
    end while (next == 8'd255);
    return value;
  endfunction

  // Decodes an LZ4 block and holds it to the end rules of the format.
  // Returns an empty string when it gives exactly the plain bytes, else the first fault.
  function automatic string check_block(input bytes_t packed_bytes, input bytes_t plain);
    bytes_t decoded;
    int position;
    int literals;
    int match_length;
    int offset;
    int start;
    byte unsigned token;

    position = 0;
    forever begin
      if (position >= packed_bytes.size())
        return $sformatf("block ends before a token at byte %0d", position);
      token = packed_bytes[position];
      position++;

      // LITERALS
      literals = int'(token[7:4]);
      if (literals == 15)
        literals = extend_length(packed_bytes, position, 15);
      if (literals < 0)
        return "block ends inside a literal length";
      if (position + literals > packed_bytes.size())
        return $sformatf("%0d literals run past the end of the block", literals);
      if (decoded.size() + literals > plain.size())
        return $sformatf("literals at byte %0d overrun the %0d input bytes", decoded.size(), plain.size());
      for (int i = 0; i < literals; i++)
        decoded.push_back(packed_bytes[position + i]);
      position += literals;

      // LAST SEQUENCE
      if (position == packed_bytes.size()) begin
        if (token[3:0] != 4'h0)
          return "last sequence has a match length nibble";
        if (literals < 5)
          return $sformatf("last sequence holds %0d literals, fewer than 5", literals);
        break;
      end

      // MATCH
      if (position + 2 > packed_bytes.size())
        return "block ends inside an offset";
      offset = int'(packed_bytes[position]) | (int'(packed_bytes[position + 1]) << 8);
      position += 2;
      match_length = int'(token[3:0]) + 4;
      if (token[3:0] == 4'hf)
        match_length = extend_length(packed_bytes, position, 19);
      if (match_length < 0)
        return "block ends inside a match length";
      start = decoded.size();
      if (offset == 0 || offset > start)
        return $sformatf("offset %0d at output byte %0d reaches before the block", offset, start);
      if (start > plain.size() - 12)
        return $sformatf("match starts at byte %0d, within the last 12", start);
      if (start + match_length > plain.size() - 5)
        return $sformatf("match at byte %0d of length %0d covers the last 5 bytes", start, match_length);
      for (int i = 0; i < match_length; i++)
        decoded.push_back(decoded[start - offset + i]);
    end

    if (decoded.size() != plain.size())
      return $sformatf("decodes to %0d bytes, input has %0d", decoded.size(), plain.size());
    foreach (plain[i])
      if (decoded[i] != plain[i])
        return $sformatf("decoded byte %0d is %02x, input has %02x", i, decoded[i], plain[i]);
    return "";
  endfunction

endpackage
