package tlb_reference_model;

  typedef struct packed {
    logic        valid;
    logic        known;
    logic [11:0] tag;
    logic        ts;
    logic [7:0]  tid;
    logic [23:0] rpn;
    logic [3:0]  user;
    logic [4:0]  wimge;
    logic [5:0]  perms;
    logic        tag_parity_bad;
    logic        data_parity_bad;
  } set_assoc_entry_t;

  typedef struct packed {
    logic        valid;
    logic        known;
    logic        iprot;
    logic        ts;
    logic [7:0]  tid;
    logic [19:0] epn;
    logic [3:0]  tsize;
    logic [23:0] rpn;
    logic [3:0]  user;
    logic [4:0]  wimge;
    logic [5:0]  perms;
    logic        parity_bad;
  } variable_entry_t;

  typedef struct packed {
    logic        hit;
    logic [23:0] rpn;
    logic [14:0] attr;
    logic        from_variable;
    logic [4:0]  index;
    logic [7:0]  set;
    logic        double_hit;
    logic        parity_error;
    logic        parity_array;
    logic [7:0]  parity_set;
    logic [4:0]  parity_index;
  } translation_t;

  typedef struct packed {
    logic        error;
    logic        hit;
    logic [31:0] data;
    logic        parity_error;
    logic        changes_translation;
    logic        invalidation;
  } command_result_t;

  localparam logic [2:0] OP_WRITE_REGISTER = 3'd0;
  localparam logic [2:0] OP_READ_REGISTER = 3'd1;
  localparam logic [2:0] OP_READ_ENTRY = 3'd2;
  localparam logic [2:0] OP_WRITE_ENTRY = 3'd3;
  localparam logic [2:0] OP_SEARCH = 3'd4;
  localparam logic [2:0] OP_INVALIDATE = 3'd5;
  localparam logic [2:0] OP_SYNC = 3'd6;
  localparam logic [2:0] OP_ILLEGAL = 3'd7;

  localparam logic [1:0] INVALIDATE_ADDRESS = 2'd0;
  localparam logic [1:0] INVALIDATE_ID = 2'd1;
  localparam logic [1:0] INVALIDATE_ALL = 2'd2;

  localparam int MAS0 = 0;
  localparam int MAS1 = 1;
  localparam int MAS2 = 2;
  localparam int MAS3 = 3;
  localparam int MAS6 = 6;
  localparam int MAS7 = 7;
  localparam int PID0 = 8;

  // writable fields of each assist register, zero where the number is not mapped
  function automatic logic [31:0] register_mask(int number);
    case (number)
      0: return 32'h101F_0007;
      1: return 32'hC0FF_1F00;
      2: return 32'hFFFF_F01F;
      3: return 32'hFFFF_F3FF;
      6: return 32'h00FF_0001;
      7: return 32'h0000_000F;
      8, 9, 10: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  // low page bits that a page of this size takes from the address
  function automatic logic [19:0] size_mask(logic [3:0] tsize);
    int bits;
    bits = 2 * (int'(tsize) - 1);
    if (bits <= 0) return 20'h0;
    return 20'((64'd1 << bits) - 1);
  endfunction

  function automatic logic [14:0] make_attr(logic [3:0] user, logic [4:0] wimge, logic [5:0] perms);
    return {user, wimge, perms};
  endfunction

  class tlb_model;
    set_assoc_entry_t set_assoc[256][8];
    variable_entry_t variable[32];
    logic [31:0] mas[16];
    logic [31:0] mas_known[16];
    logic [7:0] pid[3];
    logic parity_check;
    logic [1:0] parity_inject;

    logic [31:0] parity_log;
    logic [15:0] parity_count;
    logic [31:0] dhit_ea;
    logic [15:0] dhit_count;

    function new();
      core_reset();
    endfunction

    // state after rst_n, with both arrays cleared by the walk and the boot entry written
    function void core_reset();
      for (int set = 0; set < 256; set++) begin
        for (int way = 0; way < 8; way++) begin
          set_assoc[set][way] = '0;
        end
      end
      for (int index = 0; index < 32; index++) begin
        variable[index] = '0;
      end
      variable[0].valid = 1'b1;
      variable[0].known = 1'b1;
      variable[0].iprot = 1'b1;
      variable[0].epn = 20'hFFFFF;
      variable[0].tsize = 4'd1;
      variable[0].rpn = 24'h0FFFFF;
      variable[0].wimge = 5'b01010;
      variable[0].perms = 6'b010101;
      for (int number = 0; number < 16; number++) begin
        mas[number] = '0;
        mas_known[number] = 32'hFFFF_FFFF;
      end
      for (int index = 0; index < 3; index++) begin
        pid[index] = '0;
      end
      parity_check = 1'b1;
      parity_inject = 2'd0;
      parity_log = '0;
      parity_count = '0;
      dhit_ea = '0;
      dhit_count = '0;
    endfunction

    // CONFIG as read over APB
    function logic [31:0] config_value();
      return {29'h0, parity_inject, parity_check};
    endfunction

    // only a write that turns checking on purges the micro-TLBs, which do not check parity
    function logic config_write_purges(logic [31:0] value);
      return !parity_check && value[0];
    endfunction

    function tlb_model copy();
      tlb_model other;
      other = new();
      other.set_assoc = set_assoc;
      other.variable = variable;
      other.mas = mas;
      other.mas_known = mas_known;
      other.pid = pid;
      other.parity_check = parity_check;
      other.parity_inject = parity_inject;
      other.parity_log = parity_log;
      other.parity_count = parity_count;
      other.dhit_ea = dhit_ea;
      other.dhit_count = dhit_count;
      return other;
    endfunction

    function logic id_matches(logic [7:0] tid, logic use_spid);
      if (tid == 8'h00) return 1'b1;
      if (use_spid) return tid == mas[MAS6][23:16];
      return tid == pid[0] || tid == pid[1] || tid == pid[2];
    endfunction

    function logic set_assoc_matches(set_assoc_entry_t entry, logic [31:0] ea, logic as, logic use_spid);
      return entry.valid && entry.tag == ea[31:20] && entry.ts == as && id_matches(entry.tid, use_spid);
    endfunction

    function logic variable_matches(variable_entry_t entry, logic [31:0] ea, logic as, logic use_spid);
      logic [19:0] mask;
      mask = size_mask(entry.tsize);
      return entry.valid && entry.ts == as && id_matches(entry.tid, use_spid)
             && ((ea[31:12] & ~mask) == (entry.epn & ~mask));
    endfunction

    function translation_t set_assoc_result(int set, int way);
      translation_t result;
      set_assoc_entry_t entry;
      entry = set_assoc[set][way];
      result = '0;
      result.hit = 1'b1;
      result.rpn = entry.rpn;
      result.attr = make_attr(entry.user, entry.wimge, entry.perms);
      result.index = 5'(way);
      result.set = 8'(set);
      return result;
    endfunction

    function translation_t variable_result(int index, logic [31:0] ea);
      translation_t result;
      variable_entry_t entry;
      logic [23:0] mask;
      entry = variable[index];
      mask = {4'h0, size_mask(entry.tsize)};
      result = '0;
      result.hit = 1'b1;
      result.rpn = (entry.rpn & ~mask) | ({4'h0, ea[31:12]} & mask);
      result.attr = make_attr(entry.user, entry.wimge, entry.perms);
      result.from_variable = 1'b1;
      result.index = 5'(index);
      return result;
    endfunction

    // second-level lookup of both arrays, as a micro-TLB miss or a search makes it
    function translation_t lookup(logic [31:0] ea, logic as, logic use_spid);
      translation_t result;
      int set;
      int hit_way;
      int hit_index;
      logic way_error;
      logic [4:0] error_way;
      logic way_match;

      set = int'(ea[19:12]);
      hit_way = -1;
      hit_index = -1;
      way_error = 1'b0;
      error_way = '0;

      // a bad tag half is reported for every word read, valid or not, since the bad bit may be in the tag
      for (int way = 0; way < 8; way++) begin
        way_match = set_assoc_matches(set_assoc[set][way], ea, as, use_spid);
        if (parity_check && (set_assoc[set][way].tag_parity_bad || (way_match && set_assoc[set][way].data_parity_bad))) begin
          if (!way_error) error_way = 5'(way);
          way_error = 1'b1;
        end else if (way_match && hit_way < 0) begin
          hit_way = way;
        end
      end

      for (int index = 31; index >= 0; index--) begin
        if (variable_matches(variable[index], ea, as, use_spid)) hit_index = index;
      end

      // a bad 32x46 row turns the whole lookup into a miss
      if (hit_index >= 0 && parity_check && variable[hit_index].parity_bad) begin
        result = '0;
        result.parity_error = 1'b1;
        result.parity_array = 1'b1;
        result.parity_index = 5'(hit_index);
        return result;
      end

      if (hit_index >= 0) begin
        result = variable_result(hit_index, ea);
        result.double_hit = hit_way >= 0;
      end else if (hit_way >= 0) begin
        result = set_assoc_result(set, hit_way);
      end else begin
        result = '0;
      end
      if (way_error) begin
        result.parity_error = 1'b1;
        result.parity_array = 1'b0;
        result.parity_set = 8'(set);
        result.parity_index = error_way;
      end
      return result;
    endfunction

    function translation_t translate(logic [31:0] ea, logic as);
      return lookup(ea, as, 1'b0);
    endfunction

    // every whole translation that some matching entry could give, for overlapping entries
    function void candidates(logic [31:0] ea, logic as, ref translation_t found[$]);
      int set;
      found.delete();
      set = int'(ea[19:12]);
      for (int way = 0; way < 8; way++) begin
        if (set_assoc_matches(set_assoc[set][way], ea, as, 1'b0)
            && !(parity_check && (set_assoc[set][way].tag_parity_bad || set_assoc[set][way].data_parity_bad))) begin
          found.push_back(set_assoc_result(set, way));
        end
      end
      for (int index = 0; index < 32; index++) begin
        if (variable_matches(variable[index], ea, as, 1'b0) && !(parity_check && variable[index].parity_bad)) begin
          found.push_back(variable_result(index, ea));
        end
      end
    endfunction

    // logs as the block keeps them for a lookup that reached the second level
    function void note_lookup(logic [31:0] ea, translation_t result);
      if (result.parity_error) begin
        parity_log = 32'h8000_0000;
        parity_log[24] = result.parity_array;
        if (!result.parity_array) begin
          parity_log[20] = result.parity_set[0];
          parity_log[14:8] = result.parity_set[7:1];
        end
        parity_log[4:0] = result.parity_index;
        if (parity_count != 16'hFFFF) parity_count++;
      end
      if (result.double_hit) begin
        dhit_ea = ea;
        if (dhit_count != 16'hFFFF) dhit_count++;
      end
    endfunction

    // two lookups that reach M at one edge, one in each bank. one event of each kind is kept per
    // cycle, and bank 0's goes first, so bank 1's is dropped when bank 0 has one of the same kind
    function void note_lookup_pair(logic [31:0] bank0_ea, translation_t bank0_result, logic [31:0] bank1_ea,
                                   translation_t bank1_result);
      translation_t second;
      second = bank1_result;
      if (bank0_result.parity_error) second.parity_error = 1'b0;
      if (bank0_result.double_hit) second.double_hit = 1'b0;
      note_lookup(bank0_ea, bank0_result);
      note_lookup(bank1_ea, second);
    endfunction

    // bits of PARITY_LOG that the specification defines for the logged array
    function logic [31:0] parity_log_mask();
      if (parity_log[24]) return 32'h8100_001F;
      return 32'h8110_7F1F;
    endfunction

    function void load_from_set_assoc(int set, int way);
      set_assoc_entry_t entry;
      entry = set_assoc[set][way];
      mas[MAS1] = {entry.valid, 1'b0, 6'h0, entry.tid, 3'h0, entry.ts, 4'd1, 8'h0};
      mas[MAS2] = {entry.tag, 8'(set), 7'h0, entry.wimge};
      mas[MAS3] = {entry.rpn[19:0], 2'h0, entry.user, entry.perms};
      mas[MAS7] = {28'h0, entry.rpn[23:20]};
      if (entry.known) begin
        mas_known[MAS1] = 32'hFFFF_FFFF;
        mas_known[MAS2] = 32'hFFFF_FFFF;
        mas_known[MAS3] = 32'hFFFF_FFFF;
        mas_known[MAS7] = 32'hFFFF_FFFF;
      end else begin
        mas_known[MAS1] = ~32'h00FF_1000;
        mas_known[MAS2] = ~32'hFFF0_001F;
        mas_known[MAS3] = ~32'hFFFF_F3FF;
        mas_known[MAS7] = ~32'h0000_000F;
      end
    endfunction

    function void load_from_variable(int index);
      variable_entry_t entry;
      entry = variable[index];
      mas[MAS1] = {entry.valid, entry.iprot, 6'h0, entry.tid, 3'h0, entry.ts, entry.tsize, 8'h0};
      mas[MAS2] = {entry.epn, 7'h0, entry.wimge};
      mas[MAS3] = {entry.rpn[19:0], 2'h0, entry.user, entry.perms};
      mas[MAS7] = {28'h0, entry.rpn[23:20]};
      if (entry.known) begin
        mas_known[MAS1] = 32'hFFFF_FFFF;
        mas_known[MAS2] = 32'hFFFF_FFFF;
        mas_known[MAS3] = 32'hFFFF_FFFF;
        mas_known[MAS7] = 32'hFFFF_FFFF;
      end else begin
        mas_known[MAS1] = ~32'h40FF_1F00;
        mas_known[MAS2] = ~32'hFFFF_F01F;
        mas_known[MAS3] = ~32'hFFFF_F3FF;
        mas_known[MAS7] = ~32'h0000_000F;
      end
    endfunction

    // a read of a register with unknown fields takes the block's value
    function void adopt_register(int number, logic [31:0] value);
      mas[number] = value & register_mask(number);
      mas_known[number] = 32'hFFFF_FFFF;
    endfunction

    function logic mas_known_for_write();
      return &mas_known[MAS1] && &mas_known[MAS2] && &mas_known[MAS3] && &mas_known[MAS7];
    endfunction

    function command_result_t execute(logic [2:0] op, logic [31:0] address, logic [31:0] data);
      command_result_t result;
      int number;
      int set;
      int way;
      int index;
      translation_t found;
      result = '0;
      number = int'(address[3:0]);

      case (op)
        OP_WRITE_REGISTER: begin
          if (register_mask(number) == 32'h0) begin
            result.error = 1'b1;
          end else begin
            mas[number] = data & register_mask(number);
            mas_known[number] = 32'hFFFF_FFFF;
            if (number >= PID0) begin
              pid[number - PID0] = data[7:0];
              result.changes_translation = 1'b1;
            end
          end
        end

        OP_READ_REGISTER: begin
          if (register_mask(number) == 32'h0) begin
            result.error = 1'b1;
          end else begin
            result.data = mas[number];
          end
        end

        OP_READ_ENTRY: begin
          if (mas[MAS0][28]) begin
            load_from_variable(int'(mas[MAS0][20:16]));
          end else begin
            load_from_set_assoc(int'(mas[MAS2][19:12]), int'(mas[MAS0][18:16]));
          end
        end

        OP_WRITE_ENTRY: begin
          if (mas[MAS0][28]) begin
            if (mas[MAS1][11:8] == 4'd0 || mas[MAS1][11:8] > 4'd11) begin
              result.error = 1'b1;
            end else begin
              index = int'(mas[MAS0][20:16]);
              variable[index].valid = mas[MAS1][31];
              variable[index].known = mas_known_for_write();
              variable[index].iprot = mas[MAS1][30];
              variable[index].ts = mas[MAS1][12];
              variable[index].tid = mas[MAS1][23:16];
              variable[index].epn = mas[MAS2][31:12];
              variable[index].tsize = mas[MAS1][11:8];
              variable[index].rpn = {mas[MAS7][3:0], mas[MAS3][31:12]};
              variable[index].user = mas[MAS3][9:6];
              variable[index].wimge = mas[MAS2][4:0];
              variable[index].perms = mas[MAS3][5:0];
              variable[index].parity_bad = parity_inject != 2'd0;
              result.changes_translation = 1'b1;
            end
          end else begin
            set = int'(mas[MAS2][19:12]);
            way = int'(mas[MAS0][18:16]);
            set_assoc[set][way].valid = mas[MAS1][31];
            set_assoc[set][way].known = mas_known_for_write();
            set_assoc[set][way].tag = mas[MAS2][31:20];
            set_assoc[set][way].ts = mas[MAS1][12];
            set_assoc[set][way].tid = mas[MAS1][23:16];
            set_assoc[set][way].rpn = {mas[MAS7][3:0], mas[MAS3][31:12]};
            set_assoc[set][way].user = mas[MAS3][9:6];
            set_assoc[set][way].wimge = mas[MAS2][4:0];
            set_assoc[set][way].perms = mas[MAS3][5:0];
            set_assoc[set][way].tag_parity_bad = parity_inject[0];
            set_assoc[set][way].data_parity_bad = parity_inject[1];
            mas[MAS0][2:0] = mas[MAS0][2:0] + 3'd1;
            result.changes_translation = 1'b1;
          end

          // the inject is taken as the write is decoded, not when it reaches the arrays, so a CONFIG
          // write made while it waits for the banks is left for the next entry write
          if (!result.error) parity_inject = 2'd0;
        end

        OP_SEARCH: begin
          found = lookup(address, mas[MAS6][0], 1'b1);
          result.parity_error = found.parity_error;
          if (found.hit) begin
            result.hit = 1'b1;
            mas[MAS0][28] = found.from_variable;
            mas[MAS0][20:16] = found.index;
            if (found.from_variable) begin
              load_from_variable(int'(found.index));
            end else begin
              load_from_set_assoc(int'(found.set), int'(found.index));
            end
          end
        end

        OP_INVALIDATE: begin
          if (data[1:0] == 2'd3) begin
            result.error = 1'b1;
          end else begin
            invalidate(data[1:0], address, data[4], data[15:8]);
            result.changes_translation = 1'b1;
            result.invalidation = 1'b1;
          end
        end

        OP_SYNC: begin
        end

        default: begin
          result.error = 1'b1;
        end
      endcase
      return result;
    endfunction

    // a removed word, and every word under invalidate-all, is written as zeros, which has good parity
    function void clear_set_assoc(int set, int way, logic every_word);
      if (every_word || set_assoc[set][way].valid) begin
        set_assoc[set][way].tag_parity_bad = 1'b0;
        set_assoc[set][way].data_parity_bad = 1'b0;
      end
      set_assoc[set][way].valid = 1'b0;
      set_assoc[set][way].known = 1'b0;
    endfunction

    // an invalidation may rewrite every entry it matches, valid or not, so only the valid bit stays defined
    function void invalidate(logic [1:0] kind, logic [31:0] ea, logic as, logic [7:0] tid);
      int set;
      logic [19:0] mask;
      if (kind == INVALIDATE_ADDRESS) begin
        set = int'(ea[19:12]);
        for (int way = 0; way < 8; way++) begin
          if (set_assoc[set][way].tag == ea[31:20] && set_assoc[set][way].ts == as) clear_set_assoc(set, way, 1'b0);
        end
        for (int index = 0; index < 32; index++) begin
          mask = size_mask(variable[index].tsize);
          if (!variable[index].iprot && variable[index].ts == as
              && ((ea[31:12] & ~mask) == (variable[index].epn & ~mask))) begin
            variable[index].valid = 1'b0;
            variable[index].known = 1'b0;
          end
        end
      end else if (kind == INVALIDATE_ID || kind == INVALIDATE_ALL) begin
        for (int set_index = 0; set_index < 256; set_index++) begin
          for (int way = 0; way < 8; way++) begin
            if (kind == INVALIDATE_ALL || set_assoc[set_index][way].tid == tid) begin
              clear_set_assoc(set_index, way, kind == INVALIDATE_ALL);
            end
          end
        end
        for (int index = 0; index < 32; index++) begin
          if (!variable[index].iprot && (kind == INVALIDATE_ALL || variable[index].tid == tid)) begin
            variable[index].valid = 1'b0;
            variable[index].known = 1'b0;
          end
        end
      end
    endfunction

  endclass

endpackage
