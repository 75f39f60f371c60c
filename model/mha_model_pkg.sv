// Reference model of the arbiter as seen at its ports
package mha_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HEADS = 4;
  localparam int IDS = 128;

  typedef logic [45:0] hpa_line_t;
  typedef logic [33:0] dpa_line_t;
  typedef logic [511:0] line_data_t;

  // NDR opcodes
  localparam logic [1:0] NDR_CMP = 2'd0;
  localparam logic [1:0] NDR_ERR = 2'd1;
  localparam logic [1:0] NDR_BICF_ACK = 2'd2;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_FREE_IDS = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h4D48_4131;

  function automatic logic [15:0] head_reg(int head, int offset);
    return 16'((head + 1) << 12) | 16'(offset);
  endfunction

  function automatic logic [15:0] dec_base_reg(int head, int decoder);
    return head_reg(head, 16 * decoder);
  endfunction

  function automatic logic [15:0] dec_size_reg(int head, int decoder);
    return head_reg(head, 16 * decoder + 4);
  endfunction

  function automatic logic [15:0] dec_dpa_reg(int head, int decoder);
    return head_reg(head, 16 * decoder + 8);
  endfunction

  function automatic logic [15:0] permit_reg(int head, int word);
    return head_reg(head, 'h100 + 4 * word);
  endfunction

  function automatic logic [15:0] errors_reg(int head);
    return head_reg(head, 'h200);
  endfunction

  // Line placement
  function automatic logic [6:0] sharer_set(dpa_line_t line);
    return line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ {1'b0, line[33:28]};
  endfunction

  function automatic logic [5:0] hazard_set(dpa_line_t line);
    logic [6:0] set;
    set = sharer_set(line);
    return set[5:0];
  endfunction

  function automatic int mc_of(dpa_line_t line);
    logic [6:0] set;
    set = sharer_set(line);
    return int'(set[0]);
  endfunction

  // Content of a line that was never written
  function automatic line_data_t initial_data(dpa_line_t line);
    line_data_t data;
    logic [31:0] word;
    word = line[31:0] ^ {line[33:32], 30'h1D2C_3B4A};
    for (int i = 0; i < 16; i++) begin
      word = word * 32'h0019_660D + 32'h3C6E_F35F;
      data[32*i +: 32] = word ^ 32'(i);
    end
    return data;
  endfunction

  // HDM decoders and pool permission of one head
  class mha_decoder_model;
    logic [23:0] base [4];
    logic [23:0] size [4];
    logic [11:0] dpa_base [4];
    logic [255:0] permit;
    int unsigned errors;

    function new();
      reset();
    endfunction

    function void reset();
      for (int d = 0; d < 4; d++) begin
        base[d] = '0;
        size[d] = '0;
        dpa_base[d] = '0;
      end
      permit = '0;
      errors = 0;
    endfunction

    // offset is the byte offset inside the head's block
    function void write_reg(logic [11:0] offset, logic [31:0] data);
      int d;
      if (offset[11:10] != 2'b00)
        return;
      if (offset < 12'h040) begin
        d = int'(offset[5:4]);
        case (offset[3:0])
          4'h0: base[d] = data[23:0];
          4'h4: size[d] = data[23:0];
          4'h8: dpa_base[d] = data[11:0];
          default: ;
        endcase
      end else if (offset >= 12'h100 && offset < 12'h120 && offset[1:0] == 2'b00) begin
        permit[32*int'(offset[4:2]) +: 32] = data;
      end
    endfunction

    function logic [31:0] read_reg(logic [11:0] offset);
      int d;
      if (offset[11:10] != 2'b00)
        return '0;
      if (offset < 12'h040) begin
        d = int'(offset[5:4]);
        case (offset[3:0])
          4'h0: return {8'h00, base[d]};
          4'h4: return {8'h00, size[d]};
          4'h8: return {20'h00000, dpa_base[d]};
          default: return '0;
        endcase
      end
      if (offset >= 12'h100 && offset < 12'h120 && offset[1:0] == 2'b00)
        return permit[32*int'(offset[4:2]) +: 32];
      if (offset == 12'h200)
        return {16'h0000, errors[15:0]};
      return '0;
    endfunction

    // Forward decode. Only the lowest-numbered hitting decoder counts, so an
    // overflow there fails the request even when a later decoder would hit.
    function bit decode(hpa_line_t hpa, output dpa_line_t dpa);
      logic [24:0] upper;
      logic [24:0] sum;
      upper = {1'b0, hpa[45:22]};
      dpa = '0;
      for (int d = 0; d < 4; d++) begin
        if (size[d] != 0 && upper >= {1'b0, base[d]} && upper < {1'b0, base[d]} + {1'b0, size[d]}) begin
          sum = upper - {1'b0, base[d]} + 25'(dpa_base[d]);
          if (sum > 25'h0FFF)
            return 0;
          dpa = {sum[11:0], hpa[21:0]};
          return permit[dpa[33:26]];
        end
      end
      return 0;
    endfunction

    // Reverse decode for snoop addresses
    function hpa_line_t reverse(dpa_line_t dpa);
      logic [24:0] upper;
      logic [24:0] host;
      upper = {13'h0, dpa[33:22]};
      for (int d = 0; d < 4; d++) begin
        if (size[d] != 0 && upper >= 25'(dpa_base[d]) && upper < 25'(dpa_base[d]) + {1'b0, size[d]}) begin
          host = upper - 25'(dpa_base[d]) + {1'b0, base[d]};
          return {host[23:0], dpa[21:0]};
        end
      end
      return {12'h000, dpa};
    endfunction
  endclass

  // One write as the memory sees it. A lost write (its head or the core
  // was reset) may or may not have reached the line, so it never orders others.
  class mha_write_record;
    dpa_line_t line;
    line_data_t data;
    realtime start_time;
    realtime end_time;
    bit done;
    bit lost;
    int head;
  endclass

  // Line memory with the set of values that a read may legally return.
  // Every line behaves as one linearizable location: a read may return the
  // value of any write that began before the read ended and was not surely
  // overwritten before the read began.
  class mha_memory_model;
    mha_write_record history [dpa_line_t][$];

    function mha_write_record begin_write(int head, dpa_line_t line, line_data_t data, realtime now);
      mha_write_record record;
      record = new();
      record.line = line;
      record.data = data;
      record.start_time = now;
      record.end_time = 0;
      record.done = 0;
      record.lost = 0;
      record.head = head;
      history[line].push_back(record);
      return record;
    endfunction

    function void end_write(mha_write_record record, realtime now);
      record.done = 1;
      record.end_time = now;
    endfunction

    function void lose_write(mha_write_record record);
      record.lost = 1;
    endfunction

    // A lost write is settled once its head's ports are ready again
    function void settle_lost(realtime now);
      foreach (history[line]) begin
        mha_write_record records [$];
        records = history[line];
        foreach (records[i]) begin
          if (records[i].lost && !records[i].done) begin
            records[i].done = 1;
            records[i].end_time = now;
          end
        end
      end
    endfunction

    local function bit surely_before(mha_write_record first, mha_write_record second);
      return first.done && second.done && !second.lost && first.end_time < second.start_time;
    endfunction

    function bit read_legal(dpa_line_t line, line_data_t data, realtime start_time, realtime end_time);
      mha_write_record records [$];
      bit covered;
      if (!history.exists(line))
        return data == initial_data(line);
      records = history[line];
      covered = 0;
      foreach (records[i]) begin
        if (records[i].done && !records[i].lost && records[i].end_time < start_time)
          covered = 1;
      end
      if (!covered && data == initial_data(line))
        return 1;
      foreach (records[i]) begin
        mha_write_record candidate;
        bit overwritten;
        candidate = records[i];
        if (candidate.data != data || candidate.start_time > end_time)
          continue;
        overwritten = 0;
        foreach (records[j]) begin
          if (surely_before(candidate, records[j]) && records[j].end_time < start_time)
            overwritten = 1;
        end
        if (!overwritten)
          return 1;
      end
      return 0;
    endfunction

    // Open writes of the line that carry this data
    function int open_writes(dpa_line_t line, line_data_t data);
      mha_write_record records [$];
      int count;
      count = 0;
      if (!history.exists(line))
        return 0;
      records = history[line];
      foreach (records[i]) begin
        if (!records[i].done && records[i].data == data)
          count++;
      end
      return count;
    endfunction

    function bit foreign_write_open(dpa_line_t line, int head);
      mha_write_record records [$];
      if (!history.exists(line))
        return 0;
      records = history[line];
      foreach (records[i]) begin
        if (!records[i].done && records[i].head != head)
          return 1;
      end
      return 0;
    endfunction

    // Drop writes that no read starting after horizon can return
    function void prune(dpa_line_t line, realtime horizon);
      mha_write_record records [$];
      mha_write_record kept [$];
      if (!history.exists(line))
        return;
      records = history[line];
      foreach (records[i]) begin
        bit overwritten;
        overwritten = 0;
        foreach (records[j]) begin
          if (surely_before(records[i], records[j]) && records[j].end_time < horizon)
            overwritten = 1;
        end
        if (!overwritten)
          kept.push_back(records[i]);
      end
      history[line] = kept;
    endfunction
  endclass

  // Host cache ownership, by device line
  class mha_holder_model;
    line_data_t value [HEADS][dpa_line_t];
    realtime since [HEADS][dpa_line_t];
    bit forgotten [HEADS][dpa_line_t];
    bit stale_sharers [HEADS];

    function void acquire(int head, dpa_line_t line, line_data_t data, realtime now);
      value[head][line] = data;
      since[head][line] = now;
    endfunction

    function bit holds(int head, dpa_line_t line);
      return value[head].exists(line);
    endfunction

    function void drop(int head, dpa_line_t line);
      if (value[head].exists(line)) begin
        value[head].delete(line);
        since[head].delete(line);
      end
    endfunction

    function void drop_all(int head);
      value[head].delete();
      since[head].delete();
      forgotten[head].delete();
    endfunction

    // A host may drop a clean copy without telling the device, and is then
    // still named as a sharer until the next snoop.
    function void forget(int head, dpa_line_t line);
      drop(head, line);
      forgotten[head][line] = 1;
    endfunction

    function bit may_be_snooped(int head, dpa_line_t line);
      bit result;
      result = value[head].exists(line) || forgotten[head].exists(line) || stale_sharers[head];
      if (forgotten[head].exists(line))
        forgotten[head].delete(line);
      return result;
    endfunction

    // Heads that still hold a copy taken before a completed write began
    function int stale_holder(int writer, dpa_line_t line, realtime write_start);
      for (int head = 0; head < HEADS; head++) begin
        if (head != writer && since[head].exists(line) && since[head][line] < write_start)
          return head;
      end
      return -1;
    endfunction
  endclass

  // S2M order rules of one head
  class mha_s2m_order_model;
    bit in_read;
    logic [15:0] read_tag;

    function new();
      in_read = 0;
      read_tag = '0;
    endfunction

    // Returns an empty string when the beat is in order
    function string drs_beat(logic [15:0] tag, logic last);
      if (!in_read) begin
        if (last)
          return $sformatf("DRS tag %h starts with last set", tag);
        in_read = 1;
        read_tag = tag;
        return "";
      end
      if (tag != read_tag)
        return $sformatf("DRS tag %h between the beats of tag %h", tag, read_tag);
      if (!last)
        return $sformatf("DRS tag %h has a third beat or no last", tag);
      in_read = 0;
      return "";
    endfunction

    // A snoop follows the read data of its line, so a host is never snooped
    // for a line that it neither holds nor dropped on its own, unless its
    // sharer bits outlived a head reset.
    function string snoop(bit expected);
      if (!expected)
        return "BISnp for a line that the host does not hold";
      return "";
    endfunction

    function void reset();
      in_read = 0;
    endfunction
  endclass

endpackage
