package sce_tb_pkg;

  localparam int RETURN_BEATS = 130;
  localparam int BLOCK_BEATS = 16;
  localparam int UNIT_BLOCKS = 8;
  localparam int FRAMES = 4;
  localparam int SLOT_COUNT = 8;

  // one 512-byte block with its protection field; words keep the build small
  typedef struct {
    logic [63:0] pi;
    logic [63:0] word [64];
  } block_t;

  // a failing block; bits of the cause outside care are not predicted, and read is the read that brought it
  typedef struct {
    longint lba;
    logic [3:0] cause;
    logic [3:0] care;
    int read;
  } failure_t;

  // error causes as in ERR_CAUSE
  localparam logic [3:0] CAUSE_READ = 4'b0001;
  localparam logic [3:0] CAUSE_GUARD = 4'b0010;
  localparam logic [3:0] CAUSE_APP = 4'b0100;
  localparam logic [3:0] CAUSE_REF = 4'b1000;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_RATE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERR_LBA_LO = 12'h010;
  localparam logic [11:0] REG_ERR_LBA_HI = 12'h014;
  localparam logic [11:0] REG_ERR_CAUSE = 12'h018;
  localparam logic [11:0] REG_ERR_CLEAR = 12'h01C;
  localparam logic [11:0] REG_COMMANDS = 12'h020;
  localparam logic [11:0] REG_BLOCKS = 12'h024;
  localparam logic [11:0] REG_DROPPED = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;

  // guard: crc-16 0x8bb7, initial 0, no inversion, bytes in address order, msb first
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] value);
    /*verilator no_inline_task*/
    logic feedback;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ value[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h8BB7;
    end
    return crc;
  endfunction

  function automatic logic [15:0] guard_of(block_t block);
    /*verilator no_inline_task*/
    logic [15:0] crc;
    crc = 16'h0000;
    for (int word = 0; word < 64; word++)
      for (int byte_index = 0; byte_index < 8; byte_index++)
        crc = crc16_byte(crc, block.word[word][8*byte_index +: 8]);
    return crc;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    /*verilator no_inline_task*/
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // high byte of the application tag of fresh blocks; it changes every 4096 lbas, so every tag bit takes
  // both values while most ranges still compare the whole byte
  function automatic logic [7:0] app_tag_high(longint lba);
    /*verilator no_inline_task*/
    logic [7:0] high;
    high = 8'h5A ^ 8'(lba >> 12);

    // a tag of 0xffff would turn the checks off
    if (high == 8'hFF)
      high = 8'h7F;
    return high;
  endfunction

  function automatic logic [15:0] default_app_tag(longint lba);
    /*verilator no_inline_task*/
    return {app_tag_high(lba), 8'(lba)};
  endfunction

  // fresh contents of a block: data a hash of the lba and the epoch, correct protection
  function automatic block_t fresh_block(longint lba, longint epoch);
    /*verilator no_inline_task*/
    block_t block;
    for (int word = 0; word < 64; word++)
      block.word[word] = mix64(64'(lba) * 64 + 64'(word) + (64'(epoch) << 52));
    block.pi = {guard_of(block), default_app_tag(lba), 32'(lba)};
    return block;
  endfunction

  function automatic logic [255:0] block_beat(block_t block, int beat);
    /*verilator no_inline_task*/
    return {block.word[4*beat + 3], block.word[4*beat + 2], block.word[4*beat + 1], block.word[4*beat]};
  endfunction

  // deterministic random numbers, the same in every simulator
  class tb_random;
    logic [63:0] state;

    function new(longint seed);
      state = mix64(64'(seed) ^ 64'h5CE0_0100_0000_0001);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    // uniform in low..high, both included
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // memory of the backend, keyed by lba; blocks are made on first use
  class block_store;
    block_t blocks[longint];
    bit read_error_unit[longint];

    // blocks whose contents the bench cannot predict
    bit unknown[longint];
    longint epoch;

    function new(longint epoch);
      this.epoch = epoch;
    endfunction

    function block_t read_block(longint lba);
      if (!blocks.exists(lba))
        blocks[lba] = fresh_block(lba, epoch);
      return blocks[lba];
    endfunction

    function void write_block(longint lba, block_t block);
      blocks[lba] = block;
    endfunction

    function bit unit_in_error(longint unit);
      return read_error_unit.exists(unit);
    endfunction

    function void copy_from(block_store other);
      blocks = other.blocks;
      read_error_unit = other.read_error_unit;
      unknown = other.unknown;
      epoch = other.epoch;
    endfunction
  endclass

  // descriptor fields
  function automatic logic [127:0] header_beat(longint dest_lba, int range_count, logic [2:0] prchk,
                                               logic [15:0] cid);
    /*verilator no_inline_task*/
    logic [127:0] beat;
    beat = '0;
    beat[47:0] = 48'(dest_lba);
    beat[54:48] = 7'(range_count - 1);
    beat[58:56] = prchk;
    beat[79:64] = cid;
    return beat;
  endfunction

  function automatic logic [127:0] range_beat(longint source_lba, int block_count, logic [15:0] app_tag,
                                              logic [15:0] app_mask);
    /*verilator no_inline_task*/
    logic [127:0] beat;
    beat = '0;
    beat[47:0] = 48'(source_lba);
    beat[63:48] = 16'(block_count - 1);
    beat[79:64] = app_tag;
    beat[95:80] = app_mask;
    return beat;
  endfunction

  // read request fields
  function automatic logic [3:0] request_slot(logic [71:0] request);
    /*verilator no_inline_task*/
    return request[3:0];
  endfunction

  function automatic logic request_generation(logic [71:0] request);
    /*verilator no_inline_task*/
    return request[4];
  endfunction

  function automatic logic [7:0] request_mask(logic [71:0] request);
    /*verilator no_inline_task*/
    return request[12:5];
  endfunction

  function automatic logic request_old(logic [71:0] request);
    /*verilator no_inline_task*/
    return request[13];
  endfunction

  function automatic longint request_unit(logic [71:0] request);
    /*verilator no_inline_task*/
    return longint'(request[58:14]);
  endfunction

  // map update fields
  function automatic logic [95:0] update_fields(longint unit, logic [7:0] mask, int program_unit, int frame,
                                                bit error, bit last, logic [1:0] status, logic [15:0] cid);
    /*verilator no_inline_task*/
    logic [95:0] update;
    update = '0;
    update[44:0] = 45'(unit);
    update[52:45] = mask;
    update[68:53] = 16'(program_unit);
    update[70:69] = 2'(frame);
    update[71] = error;
    update[72] = last;
    update[74:73] = status;
    update[95:80] = cid;
    return update;
  endfunction

  // bits of a map update that are compared
  function automatic logic [95:0] update_care(bit program_unit, bit frame, bit error, bit status);
    /*verilator no_inline_task*/
    logic [95:0] care;
    care = '1;
    if (!program_unit)
      care[68:53] = '0;
    if (!frame)
      care[70:69] = '0;
    if (!error)
      care[71] = 1'b0;
    if (!status)
      care[74:73] = '0;
    return care;
  endfunction

  function automatic string update_text(logic [95:0] update);
    /*verilator no_inline_task*/
    return $sformatf("unit 0x%0h mask %02h pu %0d frame %0d error %0d last %0d status %0d rsvd %0h cid %04h",
                     update[44:0], update[52:45], update[68:53], update[70:69], update[71], update[72],
                     update[74:73], update[79:75], update[95:80]);
  endfunction

  function automatic string request_text(logic [71:0] request);
    /*verilator no_inline_task*/
    return $sformatf("unit 0x%0h mask %02h old %0d gen %0d slot %0d rsvd %0h", request[58:14], request[12:5],
                     request[13], request[4], request[3:0], request[71:59]);
  endfunction

endpackage
