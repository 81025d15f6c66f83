package sce_reference_model;
  import sce_tb_pkg::*;

  typedef struct {
    longint unit;
    logic [7:0] mask;
    bit old;
  } read_t;

  typedef struct {
    logic [95:0] value;
    logic [95:0] care;
    int program_index;
    int command;
  } update_t;

  // one block that a command moves: the read that brings it, its place in that read's map unit and in the
  // destination, the lba recorded on a failure, and the checks that apply to it
  typedef struct {
    int read;
    int unit_block;
    int position;
    longint lba;
    longint dest;
    bit old;
    logic [2:0] prchk;
    logic [15:0] app_tag;
    logic [15:0] app_mask;
  } block_record_t;

  // one expected program unit: frames of eight blocks in destination order
  class program_unit;
    int frames;
    longint first_unit;
    block_t blocks[32];

    // blocks of a read completed in error whose contents were not all written by its return
    bit data_unknown[32];
    logic [63:0] pi_unknown[32];

    function int beats();
      return RETURN_BEATS * frames;
    endfunction

    function logic [255:0] beat(int index);
      int frame;
      int half;
      logic [255:0] value;
      if (index < 128 * frames)
        return block_beat(blocks[index / 16], index % 16);
      frame = (index - 128 * frames) / 2;
      half = (index - 128 * frames) % 2;
      for (int field = 0; field < 4; field++)
        value[64*field +: 64] = blocks[8*frame + 4*half + field].pi;
      return value;
    endfunction

    // bits of a beat that are predicted
    function logic [255:0] care(int index);
      int frame;
      int half;
      logic [255:0] value;
      if (index < 128 * frames)
        return data_unknown[index / 16] ? '0 : '1;
      frame = (index - 128 * frames) / 2;
      half = (index - 128 * frames) % 2;
      for (int field = 0; field < 4; field++)
        value[64*field +: 64] = ~pi_unknown[8*frame + 4*half + field];
      return value;
    endfunction
  endclass

  // everything a command is expected to produce at the ports
  class command_result;
    bit rejected;
    bit interrupted;
    logic [15:0] cid;
    longint dest_lba;
    read_t reads[$];
    program_unit programs[$];
    update_t updates[$];
    failure_t failures[$];
    block_record_t blocks[$];
    bit unit_error[];
    int copied_blocks;
    bit data_error;
  endclass

  // rows of the interface's table of read returns
  typedef enum int {
    RETURN_OWN,
    RETURN_STALE,
    RETURN_NO_READ,
    RETURN_OTHER_GENERATION
  } return_row_t;

  // reorder slots as the interface defines them. A map unit is classed at its first beat by the slots as they
  // stood before that edge, and keeps its row to its last beat whatever core resets or reads come between.
  class reorder_slots;
    bit outstanding [16];
    bit stale [16];
    bit read_generation [16];

    function void request(logic [4:0] tag);
      outstanding[tag[3:0]] = 1;
      stale[tag[3:0]] = 0;
      read_generation[tag[3:0]] = tag[4];
    endfunction

    function return_row_t classify(logic [4:0] tag);
      if (tag[3:0] >= SLOT_COUNT || !outstanding[tag[3:0]])
        return RETURN_NO_READ;
      if (tag[4] != read_generation[tag[3:0]])
        return RETURN_OTHER_GENERATION;
      if (stale[tag[3:0]])
        return RETURN_STALE;
      return RETURN_OWN;
    endfunction

    // a foreign unit frees nothing; a slot's own return frees it, also when a core reset fell inside it
    function void finish(logic [4:0] tag, return_row_t row);
      if (row == RETURN_OWN || row == RETURN_STALE) begin
        outstanding[tag[3:0]] = 0;
        stale[tag[3:0]] = 0;
      end
    endfunction

    function void core_reset(bit power_on);
      for (int slot = 0; slot < 16; slot++) begin
        if (power_on) begin
          outstanding[slot] = 0;
          read_generation[slot] = 0;
        end
        stale[slot] = outstanding[slot];
      end
    endfunction
  endclass

  function automatic bit row_written(return_row_t row, bit interrupted);
    return row == RETURN_OWN && !interrupted;
  endfunction

  function automatic bit row_protocol(return_row_t row);
    return row == RETURN_NO_READ || row == RETURN_OTHER_GENERATION;
  endfunction

  function automatic string row_text(return_row_t row, bit interrupted);
    case (row)
      RETURN_OWN:
        return interrupted ? "the own return cut by a core reset" : "the own return";
      RETURN_STALE:
        return "the return of a stale read";
      RETURN_NO_READ:
        return "a unit for a slot with no read";
      default:
        return "a unit of the other generation";
    endcase
  endfunction

  // the copy engine as the specification describes it, one command at a time
  class reference_model;
    block_store memory;
    logic [2:0] prchk_mask;
    bit in_command;
    logic [127:0] header;
    logic [127:0] ranges[$];
    int stray_beats;
    int unpredictable;
    command_result done[$];

    // work space of the command being predicted
    block_t work_blocks[];
    bit work_copied[];
    bit work_unknown[];
    bit work_unit_error[];
    longint work_first_unit;

    function new(block_store memory);
      this.memory = memory;
      prchk_mask = 3'b111;
      in_command = 0;
      stray_beats = 0;
      unpredictable = 0;
    endfunction

    // a core reset abandons the descriptor being received
    function void core_reset();
      in_command = 0;
      ranges.delete();
    endfunction

    // one descriptor beat, in the order the engine accepted them
    function void accept_beat(bit first, logic [127:0] data);
      if (first) begin
        if (in_command)
          done.push_back(interrupted_command(header));
        header = data;
        ranges.delete();
        in_command = 1;
      end else if (!in_command) begin
        stray_beats++;
      end else begin
        ranges.push_back(data);
        if (ranges.size() == int'(header[54:48]) + 1) begin
          in_command = 0;
          done.push_back(execute(header, ranges));
        end
      end
    endfunction

    function bit malformed(logic [127:0] header, logic [127:0] ranges[$]);
      if (header[55] || header[63:59] != 0 || header[127:80] != 0)
        return 1;
      foreach (ranges[index])
        if (ranges[index][127:96] != 0)
          return 1;
      return 0;
    endfunction

    function command_result reject(logic [127:0] header);
      command_result result;
      update_t update;
      result = new;
      result.rejected = 1;
      result.cid = header[79:64];
      result.dest_lba = longint'(header[47:0]);
      update.value = update_fields(longint'(header[47:3]), 8'h00, 0, 0, 0, 1, 2'd2, header[79:64]);
      update.care = update_care(0, 0, 0, 1);
      update.program_index = 0;
      result.updates.push_back(update);
      return result;
    endfunction

    // a header that interrupts a command rejects the interrupted one
    function command_result interrupted_command(logic [127:0] header);
      command_result result;
      result = reject(header);
      result.interrupted = 1;
      return result;
    endfunction

    function void old_read(command_result result, longint unit, logic [7:0] mask);
      read_t read;
      block_t block;
      block_record_t record;
      longint lba;
      int position;
      read.unit = unit;
      read.mask = mask;
      read.old = 1;
      result.reads.push_back(read);
      for (int index = 0; index < UNIT_BLOCKS; index++) begin
        if (mask[index]) begin
          lba = unit * 8 + index;
          block = memory.read_block(lba);
          position = int'(lba - work_first_unit * 8);
          work_blocks[position] = block;
          work_unknown[position] = memory.unknown.exists(lba);
          record = '{result.reads.size() - 1, index, position, lba, lba, 1'b1, 3'b000, 16'h0, 16'h0};
          result.blocks.push_back(record);
          if (memory.unit_in_error(unit)) begin
            work_unit_error[position / 8] = 1;
            result.failures.push_back('{lba, CAUSE_READ, 4'hF, result.reads.size() - 1});
          end
        end
      end
    endfunction

    // checks of a source block as it leaves the reorder buffer; an application tag of all ones turns them off
    function logic [3:0] check_causes(block_t block, longint lba, logic [2:0] prchk, logic [15:0] app_tag,
                                      logic [15:0] app_mask);
      logic [3:0] cause;
      cause = 4'b0000;
      if (block.pi[47:32] != 16'hFFFF) begin
        if (prchk[0] && guard_of(block) != block.pi[63:48])
          cause = cause | CAUSE_GUARD;
        if (prchk[1] && ((block.pi[47:32] ^ app_tag) & app_mask) != 0)
          cause = cause | CAUSE_APP;
        if (prchk[2] && block.pi[31:0] != 32'(lba))
          cause = cause | CAUSE_REF;
      end
      return cause;
    endfunction

    function void source_block(command_result result, longint lba, longint dest, logic [2:0] prchk,
                               logic [15:0] app_tag, logic [15:0] app_mask);
      block_t block;
      block_record_t record;
      logic [3:0] cause;
      int index;
      block = memory.read_block(lba);
      if (memory.unknown.exists(lba))
        unpredictable++;
      cause = check_causes(block, lba, prchk, app_tag, app_mask);
      if (memory.unit_in_error(lba >> 3))
        cause = cause | CAUSE_READ;
      block.pi[31:0] = 32'(dest);
      index = int'(dest - work_first_unit * 8);
      work_blocks[index] = block;
      work_copied[index] = 1;
      record = '{result.reads.size() - 1, int'(lba & 7), index, lba, dest, 1'b0, prchk, app_tag, app_mask};
      result.blocks.push_back(record);
      if (cause != 0) begin
        work_unit_error[index / 8] = 1;
        result.failures.push_back('{lba, cause, 4'hF, result.reads.size() - 1});
      end
    endfunction

    // A read that completes as a malformed map unit releases its slot's contents with every block read in error.
    // Blocks whose lines were not all written are not predicted, but for the reference tag that replaces a
    // source block's.
    function void read_in_error(command_result result, int read, block_t contents[8], bit known[8]);
      block_record_t record;
      block_t block;
      program_unit destination;
      failure_t fresh[$];
      failure_t others[$];
      logic [3:0] cause;
      logic [3:0] care;
      int index;
      foreach (result.blocks[position]) begin
        record = result.blocks[position];
        if (record.read != read)
          continue;
        block = contents[record.unit_block];
        cause = CAUSE_READ;
        care = 4'hF;
        if (!record.old) begin
          if (known[record.unit_block])
            cause = cause | check_causes(block, record.lba, record.prchk, record.app_tag, record.app_mask);
          else
            care = 4'b0001;
          block.pi[31:0] = 32'(record.dest);
        end
        destination = result.programs[record.position / 32];
        index = record.position % 32;
        destination.blocks[index] = block;
        destination.data_unknown[index] = !known[record.unit_block];
        destination.pi_unknown[index] = known[record.unit_block] ? 64'h0 :
                                    record.old ? 64'hFFFF_FFFF_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000;
        result.unit_error[record.position / 8] = 1;
        fresh.push_back('{record.lba, cause, care, read});
      end
      result.data_error = 1;

      // failures keep the order in which blocks leave the realigner, read by read
      others = result.failures;
      result.failures.delete();
      foreach (others[index2])
        if (others[index2].read < read)
          result.failures.push_back(others[index2]);
      foreach (fresh[index2])
        result.failures.push_back(fresh[index2]);
      foreach (others[index2])
        if (others[index2].read > read)
          result.failures.push_back(others[index2]);
    endfunction

    function command_result execute(logic [127:0] header, logic [127:0] ranges[$]);
      command_result result;
      longint dest_first;
      longint dest_last;
      longint total;
      longint last_unit;
      longint dest;
      longint source;
      longint count;
      int unit_count;
      int first_offset;
      int last_offset;
      logic [2:0] prchk;
      logic [7:0] mask;
      read_t read;
      program_unit pending_program;
      update_t update;
      bit last;

      if (malformed(header, ranges))
        return reject(header);

      result = new;
      result.cid = header[79:64];
      result.dest_lba = longint'(header[47:0]);
      prchk = header[58:56] & prchk_mask;
      total = 0;
      foreach (ranges[index])
        total += longint'(ranges[index][63:48]) + 1;
      dest_first = longint'(header[47:0]);
      dest_last = dest_first + total - 1;
      work_first_unit = dest_first >> 3;
      last_unit = dest_last >> 3;
      unit_count = int'(last_unit - work_first_unit + 1);
      first_offset = int'(dest_first & 7);
      last_offset = int'(dest_last & 7);
      work_blocks = new[unit_count * 8];
      work_copied = new[unit_count * 8];
      work_unknown = new[unit_count * 8];
      work_unit_error = new[unit_count];

      // old blocks ahead of the destination
      if (first_offset != 0) begin
        mask = 8'hFF >> (8 - first_offset);
        if (unit_count == 1)
          mask = mask | (8'hFF << (last_offset + 1));
        old_read(result, work_first_unit, mask);
      end

      // source ranges in descriptor order
      dest = dest_first;
      foreach (ranges[index]) begin
        source = longint'(ranges[index][47:0]);
        count = longint'(ranges[index][63:48]) + 1;
        for (longint unit = source >> 3; unit <= (source + count - 1) >> 3; unit++) begin
          mask = 8'h00;
          for (int block = 0; block < UNIT_BLOCKS; block++)
            if (unit * 8 + block >= source && unit * 8 + block < source + count)
              mask[block] = 1'b1;
          read.unit = unit;
          read.mask = mask;
          read.old = 0;
          result.reads.push_back(read);
          for (int block = 0; block < UNIT_BLOCKS; block++) begin
            if (mask[block]) begin
              source_block(result, unit * 8 + block, dest, prchk, ranges[index][79:64], ranges[index][95:80]);
              dest++;
            end
          end
        end
      end

      // old blocks behind the destination
      if (last_offset != 7 && !(unit_count == 1 && first_offset != 0))
        old_read(result, last_unit, 8'hFF << (last_offset + 1));

      // program units of four frames from the first destination unit
      for (int first = 0; first < unit_count; first += FRAMES) begin
        pending_program = new;
        pending_program.frames = (unit_count - first < FRAMES) ? unit_count - first : FRAMES;
        pending_program.first_unit = work_first_unit + first;
        for (int index = 0; index < 8 * pending_program.frames; index++) begin
          pending_program.blocks[index] = work_blocks[8 * first + index];
          if (work_unknown[8 * first + index]) begin
            pending_program.data_unknown[index] = 1;
            pending_program.pi_unknown[index] = 64'hFFFF_FFFF_FFFF_FFFF;
          end
        end
        result.programs.push_back(pending_program);
      end

      result.data_error = 0;
      for (int unit = 0; unit < unit_count; unit++)
        if (work_unit_error[unit])
          result.data_error = 1;

      // map updates in ascending unit order
      for (int unit = 0; unit < unit_count; unit++) begin
        mask = 8'h00;
        for (int block = 0; block < UNIT_BLOCKS; block++)
          mask[block] = work_copied[8 * unit + block];
        last = (unit == unit_count - 1);
        update.value = update_fields(work_first_unit + unit, mask, 0, unit % FRAMES, work_unit_error[unit], last,
                                     (last && result.data_error) ? 2'd1 : 2'd0, result.cid);
        update.care = update_care(1, 1, 1, last);
        update.program_index = unit / FRAMES;
        result.updates.push_back(update);
      end
      result.copied_blocks = int'(total);
      result.unit_error = work_unit_error;

      // the destination units now hold the copy
      for (int index = 0; index < unit_count * 8; index++) begin
        memory.write_block(work_first_unit * 8 + index, work_blocks[index]);
        if (work_unknown[index])
          memory.unknown[work_first_unit * 8 + index] = 1;
        else
          memory.unknown.delete(work_first_unit * 8 + index);
      end
      return result;
    endfunction
  endclass

endpackage
