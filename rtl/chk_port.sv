// Retire port, skid and input register

module chk_port
  import chk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_sync,
  input  logic                     scan_en,

  // retire bus
  input  logic                     rt_valid,
  output logic                     rt_ready,
  input  logic                     rt_epoch,
  input  logic                     rt_resync,
  input  logic [LANES-1:0]         rt_lane_valid,
  input  lane_t [LANES-1:0]        rt_lane,

  // control
  input  logic                     epoch,
  input  logic                     epoch_any,
  input  logic                     block_input,
  input  logic                     kill,

  // cache state
  input  logic                     lookup_miss,
  input  logic                     miss_outstanding,
  input  logic                     refill_done,
  input  logic                     tag_write,
  input  logic [5:0]               fill_set,

  // input register
  output logic                     in_valid,
  output logic                     in_wait,
  output logic                     in_advance,
  output logic                     in_last,
  output logic [LANES-1:0]         in_mask,
  output lane_t [LANES-1:0]        in_lane,
  output logic                     in_load,
  output logic [LANES-1:0][31:0]   in_insn_next,

  // memory operations held in IN, one per pipe
  output logic [PIPES-1:0]         op_valid,
  output logic [PIPES-1:0][1:0]    op_lane,
  output logic [PIPES-1:0][39:0]   op_addr,
  output logic [PIPES-1:0][1:0]    op_size,
  output logic [PIPES-1:0]         op_unsigned,
  output logic [PIPES-1:0]         op_load,
  output logic [PIPES-1:0]         op_amo,
  output logic [PIPES-1:0][4:0]    op_amo_fn,
  output logic [PIPES-1:0]         op_wipe,
  output logic [PIPES-1:0]         op_rd_zero,
  output logic [PIPES-1:0]         op_lookup,
  output logic [PIPES-1:0]         op_read,
  output logic [PIPES-1:0]         op_dw_write,
  output logic [PIPES-1:0]         op_merge,
  output logic [PIPES-1:0][SETS-1:0] op_set_hot,

  // tag read at the capture edge, or again for IN after a fill
  output logic                     tag_read,
  output logic [PIPES-1:0][5:0]    tag_addr
);

  // Memory operation kinds of one lane
  typedef struct packed {
    logic       load;
    logic       store;
    logic       sc;
    logic       amo;
    logic       wipe;
    logic [1:0] size;
    logic       is_unsigned;
    logic       rd_zero;
    logic [4:0] amo_fn;
  } mem_kind_t;

  // Per-pipe fields as captured into IN
  typedef struct packed {
    logic        valid;
    logic [1:0]  lane;
    logic [39:0] addr;
    logic [1:0]  size;
    logic        is_unsigned;
    logic        load;
    logic        amo;
    logic [4:0]  amo_fn;
    logic        wipe;
    logic        rd_zero;
    logic        lookup;
    logic        read;
    logic        dw_write;
    logic        merge;
  } pipe_op_t;

  function automatic mem_kind_t decode_mem(input logic [31:0] insn);
    mem_kind_t kind;
    kind = '0;
    kind.rd_zero = (insn[11:7] == 5'd0);
    if (insn[1:0] == 2'b11) begin
      case (insn[6:0])
        7'b0000011: begin
          if (insn[14:12] != 3'b111) begin
            kind.load = 1'b1;
            kind.size = insn[13:12];
            kind.is_unsigned = insn[14];
          end
        end
        7'b0100011: begin
          kind.size = insn[13:12];
          kind.store = !insn[14];
          kind.wipe = insn[14];
        end
        7'b0100111: begin
          kind.wipe = 1'b1;
        end
        7'b0001111: begin
          kind.wipe = (insn[14:12] == 3'b010);
        end
        7'b0101111: begin
          kind.size = {1'b1, insn[12]};
          kind.amo_fn = insn[31:27];
          if (insn[14:13] == 2'b01) begin
            case (insn[31:27])
              5'b00010: begin
                kind.load = (insn[24:20] == 5'd0);
                kind.wipe = (insn[24:20] != 5'd0);
              end
              5'b00011: kind.sc = 1'b1;
              5'b00000, 5'b00001, 5'b00100, 5'b01000, 5'b01100,
              5'b10000, 5'b10100, 5'b11000, 5'b11100: kind.amo = 1'b1;
              default: kind.wipe = 1'b1;
            endcase
          end else begin
            kind.wipe = 1'b1;
          end
        end
        default: kind = kind;
      endcase
    end else begin
      // Compressed loads and stores sit in quadrants 0 and 2
      if (insn[1:0] != 2'b01) begin
        kind.size = {1'b1, insn[13]};
        case (insn[15:13])
          3'b010, 3'b011: begin
            kind.load = !(insn[1] & (insn[11:7] == 5'd0));
          end
          3'b110, 3'b111: begin
            kind.store = 1'b1;
          end
          3'b101: begin
            kind.wipe = 1'b1;
          end
          default: kind = kind;
        endcase
        if (insn[1:0] == 2'b00) begin
          kind.rd_zero = 1'b0;
        end
      end
    end
    return kind;
  endfunction

  // Memory class of one lane, flat in the instruction bits
  function automatic logic mem_class(input logic [31:0] insn);
    logic [4:0] opcode;
    logic [2:0] funct3;
    logic       mem_full;
    logic       mem_compressed;
    opcode = insn[6:2];
    funct3 = insn[14:12];
    mem_full = ((opcode == 5'b00000) & (funct3 != 3'b111))
             | (opcode == 5'b01000)
             | (opcode == 5'b01001)
             | ((opcode == 5'b00011) & (funct3 == 3'b010))
             | (opcode == 5'b01011);
    // Compressed loads and stores sit in quadrants 0 and 2 (funct3 010, 011, 101, 110, 111)
    // C.LWSP and C.LDSP with rd = x0 are reserved and access nothing.
    mem_compressed = (insn[14] & !(insn[1] & !insn[15] & (insn[11:7] == 5'd0))) | (insn[15] & insn[13]);
    return (insn[1] & insn[0] & mem_full) | (!insn[0] & mem_compressed);
  endfunction

  // Unchecked memory writer of one lane, flat in the instruction bits
  function automatic logic mem_wipe(input logic [31:0] insn);
    logic [4:0] opcode;
    logic [2:0] funct3;
    logic [4:0] funct5;
    logic       amo_known;
    logic       wipe_full;
    opcode = insn[6:2];
    funct3 = insn[14:12];
    funct5 = insn[31:27];
    amo_known = (funct3[2:1] == 2'b01)
              & ((funct5[1:0] == 2'b00) | (funct5[4:2] == 3'b000))
              & !((funct5 == 5'b00010) & (insn[24:20] != 5'd0));
    wipe_full = (opcode == 5'b01001)
              | ((opcode == 5'b01000) & funct3[2])
              | ((opcode == 5'b00011) & (funct3 == 3'b010))
              | ((opcode == 5'b01011) & !amo_known);
    return (insn[1] & insn[0] & wipe_full) | (!insn[0] & (insn[15:13] == 3'b101));
  endfunction

  // Sub-bundle split of one source, written out for three lanes
  typedef struct packed {
    logic [LANES-1:0] keep;
    logic [LANES-1:0] rest;
    logic             last;
    logic [LANES-1:0] first;
    logic [LANES-1:0] second;
    logic [LANES-1:0] pick;
  } split_t;

  function automatic split_t split_lanes(
    input logic [LANES-1:0] mask,
    input logic [LANES-1:0] mem,
    input logic [2:0]       same
  );
    split_t     s;
    logic [2:0] m;
    logic       same01;
    logic       same02;
    logic       same12;
    logic       cut1;
    logic       cut2;
    m = mem & mask;
    {same12, same02, same01} = same;

    // Cut before a third memory operation or a repeated bank
    cut1 = m[0] & m[1] & same01;
    cut2 = m[2] & ((m[0] & m[1]) | (m[0] & same02) | (m[1] & same12));

    s.keep = {mask[2] & !cut1 & !cut2, mask[1] & !cut1, mask[0]};
    s.rest = {(mask[2] & cut1) | cut2, cut1, 1'b0};
    s.last = !(cut1 | cut2);

    // Pick the memory operations for the pipes
    // The second one goes to pipe 1 only when it stays in this sub-bundle, but its set is read either way.
    s.first = {m[2] & !m[1] & !m[0], m[1] & !m[0], m[0]};
    s.second = {m[2] & (m[1] ^ m[0]), m[1] & m[0], 1'b0};
    s.pick = {m[2] & (m[1] ^ m[0]) & !cut2, m[1] & m[0] & !cut1, 1'b0};
    return s;
  endfunction

  // Cached lane pairs on one bank, as {12, 02, 01}
  function automatic logic [2:0] same_banks(input lane_t [LANES-1:0] lane);
    logic [LANES-1:0] cached;
    cached = {!lane[2].addr[39], !lane[1].addr[39], !lane[0].addr[39]};
    return {cached[1] & cached[2] & (lane[1].addr[5:3] == lane[2].addr[5:3]),
            cached[0] & cached[2] & (lane[0].addr[5:3] == lane[2].addr[5:3]),
            cached[0] & cached[1] & (lane[0].addr[5:3] == lane[1].addr[5:3])};
  endfunction

  // Cached lane pairs, as {12, 02, 01}
  function automatic logic [2:0] cached_pairs(input lane_t [LANES-1:0] lane);
    logic [LANES-1:0] cached;
    cached = {!lane[2].addr[39], !lane[1].addr[39], !lane[0].addr[39]};
    return {cached[1] & cached[2], cached[0] & cached[2], cached[0] & cached[1]};
  endfunction

  // Sets of the first and second memory operations
  // A priority select on the memory bits keeps the pick out of the tag address cone. The set is free when the operation is absent.
  function automatic logic [PIPES-1:0][5:0] pipe_sets(
    input logic [LANES-1:0] m,
    input lane_t [LANES-1:0] lane
  );
    logic [PIPES-1:0][5:0] set;
    logic [5:0]            later;
    later = m[1] ? lane[1].addr[11:6] : lane[2].addr[11:6];
    set[0] = m[0] ? lane[0].addr[11:6] : later;
    set[1] = (m[0] & m[1]) ? lane[1].addr[11:6] : lane[2].addr[11:6];
    return set;
  endfunction

  logic                  rt_ready_q;
  logic [1:0]            skid_valid;
  logic [1:0][LANES-1:0] skid_mask;
  lane_t [LANES-1:0]     skid_lane [2];
  logic                  skid_older;
  logic [1:0][LANES-1:0] skid_mem;
  logic [1:0][2:0]       skid_same;
  logic [1:0][LANES-1:0] skid_wipe;
  logic [1:0][2:0]       skid_pairs;
  logic [7:0]            in_rmw_banks;

  assign rt_ready = rt_ready_q;

  // Select the source: the older skid entry first, else the pins
  logic                  take;
  logic                  pins_valid;
  logic                  skid_any;
  logic                  head;
  logic                  src_valid;
  logic [LANES-1:0]      src_mask;
  lane_t [LANES-1:0]     head_lane;
  lane_t [LANES-1:0]     src_lane;

  assign take = rt_valid & rt_ready_q;
  // Drop every bundle after a core-domain reset until the resync bundle
  assign pins_valid = take & (epoch_any ? rt_resync : (rt_epoch == epoch));
  assign src_valid = skid_any | pins_valid;
  assign src_mask = skid_any ? skid_mask[head] : rt_lane_valid;

  // Hold the source select in flops of its own, one copy for the control here
  // and one for each group of lane fields, written with next cycle's skid state.
  // Decoded from the skid bits, the select reached the far lane bits 840 ps
  // after the clock. Each copy keeps its flops, because synthesis merges flops
  // that share D and clock.
  localparam int SELECT_CONTROL = 0;
  localparam int SELECT_CHECKED = 1;
  localparam int SELECT_CARRIED = 2;

  logic [2:0]            from_skid;
  logic [2:0]            head_entry;
  logic                  skid_older_next;
  logic [1:0]            skid_valid_next;
  logic                  skid_any_next;
  logic                  head_next;

  assign skid_any = from_skid[SELECT_CONTROL];
  assign head = head_entry[SELECT_CONTROL];
  assign skid_older_next = take ? !skid_valid[0] : skid_older;
  assign skid_any_next = |skid_valid_next;
  assign head_next = (&skid_valid_next) ? skid_older_next : skid_valid_next[1];

  for (genvar c = 0; c < 3; c++) begin : gen_select
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        from_skid[c] <= 1'b0;
        head_entry[c] <= 1'b0;
      end else begin
        from_skid[c] <= skid_any_next;
        head_entry[c] <= head_next;
      end
    end
  end

  // Select the lane fields that the port reads apart from those it only carries into IN
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head_lane[k] = head_entry[SELECT_CARRIED] ? skid_lane[1][k] : skid_lane[0][k];
      src_lane[k] = from_skid[SELECT_CARRIED] ? head_lane[k] : rt_lane[k];
      head_lane[k].insn = head_entry[SELECT_CHECKED] ? skid_lane[1][k].insn : skid_lane[0][k].insn;
      head_lane[k].addr = head_entry[SELECT_CHECKED] ? skid_lane[1][k].addr : skid_lane[0][k].addr;
      head_lane[k].result = head_entry[SELECT_CHECKED] ? skid_lane[1][k].result : skid_lane[0][k].result;
      src_lane[k].insn = from_skid[SELECT_CHECKED] ? head_lane[k].insn : rt_lane[k].insn;
      src_lane[k].addr = from_skid[SELECT_CHECKED] ? head_lane[k].addr : rt_lane[k].addr;
      src_lane[k].result = from_skid[SELECT_CHECKED] ? head_lane[k].result : rt_lane[k].result;
    end
  end

  // Classify the pin lanes ahead of the source select
  // The skid keeps the result beside its lanes, so that the split of a bundle from the pins starts at the pins.
  logic [LANES-1:0] pins_mem;
  logic [LANES-1:0] pins_wipe;
  logic [LANES-1:0] pins_op;
  logic [2:0]       pins_same;
  logic [2:0]       pins_pairs;
  logic [LANES-1:0] mem;
  logic [LANES-1:0] wipe;
  logic [2:0]       same;
  logic [2:0]       pairs;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pins_mem[k] = mem_class(rt_lane[k].insn);
      pins_wipe[k] = mem_wipe(rt_lane[k].insn);
    end
  end

  assign pins_same = same_banks(rt_lane);
  assign pins_pairs = cached_pairs(rt_lane);
  assign pins_op = pins_mem & rt_lane_valid;
  assign mem = skid_any ? skid_mem[head] : pins_mem;
  assign wipe = skid_any ? skid_wipe[head] : pins_wipe;
  assign same = skid_any ? skid_same[head] : pins_same;
  assign pairs = skid_any ? skid_pairs[head] : pins_pairs;

  // Predecode the source lanes
  mem_kind_t [LANES-1:0] kind;
  logic [LANES-1:0]      cached;
  logic [LANES-1:0]      sc_ok;
  logic [LANES-1:0][2:0] bank;
  logic [LANES-1:0]      rmw;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      kind[k] = decode_mem(src_lane[k].insn);
      cached[k] = !src_lane[k].addr[39];
      sc_ok[k] = (src_lane[k].result == 64'd0);
      bank[k] = src_lane[k].addr[5:3];
      rmw[k] = cached[k] & (kind[k].amo | ((kind[k].store | kind[k].sc) & (kind[k].size != 2'd3)));
    end
  end

  // Split after the second memory operation and before a repeated bank
  // The split, the bank hold and the merged-write banks are formed for each of
  // the eight memory classes of the lanes and picked by the class at the end,
  // because the class of a pin lane arrives last, from across the west strip.
  // Each class also has a cut after its first operation, taken when that is a
  // cached unchecked writer and the second is cached. The writer clears its set
  // as it leaves IN, so the second looks up after the clear. The writer bit of
  // a pin lane selects within the class, ahead of the class select.
  localparam int CLASSES = 2 ** LANES;

  logic             in_hold;
  logic [LANES-1:0] bank_pending;
  split_t           split;
  logic [LANES-1:0] keep;
  logic [LANES-1:0] rest_mask;
  logic             sub_last;
  logic             bank_hold;
  logic [7:0]       src_rmw_banks;
  split_t [CLASSES-1:0]    class_split;
  logic [CLASSES-1:0]      class_bank_hold;
  logic [CLASSES-1:0][7:0] class_rmw_banks;

  assign in_hold = in_valid & (in_wait | lookup_miss);

  always_comb begin
    split_t           form_split [2];
    logic [LANES-1:0] picked;
    logic [1:0]       form_hold;
    logic [1:0][7:0]  form_rmw_banks;
    logic [LANES-1:0] lead;
    logic             cut_first;
    for (int k = 0; k < LANES; k++) begin
      bank_pending[k] = cached[k] & in_rmw_banks[bank[k]];
    end
    for (int c = 0; c < CLASSES; c++) begin
      // Form the usual split and the cut after the first operation
      form_split[0] = split_lanes(src_mask, LANES'(c), same);
      form_split[1] = split_lanes(src_mask, LANES'(c), pairs);
      for (int f = 0; f < 2; f++) begin
        picked = form_split[f].first | form_split[f].pick;
        form_hold[f] = in_valid & (|(picked & bank_pending));
        form_rmw_banks[f] = '0;
        for (int k = 0; k < LANES; k++) begin
          form_rmw_banks[f] = form_rmw_banks[f] | ({8{picked[k] & rmw[k]}} & (8'd1 << bank[k]));
        end
      end

      // Pick the cut when the first operation is an unchecked writer
      lead = form_split[0].first;
      cut_first = (lead[0] & wipe[0]) | (lead[1] & wipe[1]);
      class_split[c] = cut_first ? form_split[1] : form_split[0];
      class_bank_hold[c] = cut_first ? form_hold[1] : form_hold[0];
      class_rmw_banks[c] = cut_first ? form_rmw_banks[1] : form_rmw_banks[0];
    end
  end

  assign split = class_split[mem];
  assign bank_hold = class_bank_hold[mem];
  assign src_rmw_banks = class_rmw_banks[mem];
  assign keep = split.keep;
  assign rest_mask = split.rest;
  assign sub_last = split.last;

  // Steer the first two memory operations to the pipes
  // Each lane's cache actions are formed before the pick, which is one-hot and
  // comes late from the split, so that the pick passes a single AND-OR.
  typedef struct packed {
    logic wipe;
    logic lookup;
    logic read;
    logic dw_write;
    logic merge;
  } lane_action_t;

  lane_action_t [LANES-1:0] action;
  pipe_op_t [PIPES-1:0]     src_op;

  always_comb begin
    logic store_write;
    for (int k = 0; k < LANES; k++) begin
      store_write = kind[k].store | (kind[k].sc & sc_ok[k]);
      action[k].wipe = cached[k] & kind[k].wipe;
      action[k].lookup = cached[k] & (kind[k].load | kind[k].amo | store_write);
      action[k].read = cached[k] & (kind[k].load | kind[k].amo | (store_write & (kind[k].size != 2'd3)));
      action[k].dw_write = cached[k] & store_write & (kind[k].size == 2'd3);
      action[k].merge = cached[k] & (kind[k].amo | (store_write & (kind[k].size != 2'd3)));
    end
  end

  always_comb begin
    logic [LANES-1:0] pick;
    mem_kind_t        pk;
    lane_action_t     pa;
    logic [39:0]      pick_addr;
    for (int p = 0; p < PIPES; p++) begin
      pick = (p == 0) ? split.first : split.pick;
      pk = '0;
      pa = '0;
      pick_addr = '0;
      for (int k = 0; k < LANES; k++) begin
        pk = pk | ({$bits(mem_kind_t){pick[k]}} & kind[k]);
        pa = pa | ({$bits(lane_action_t){pick[k]}} & action[k]);
        pick_addr = pick_addr | ({40{pick[k]}} & src_lane[k].addr);
      end
      src_op[p] = '0;
      src_op[p].valid = |pick;
      src_op[p].lane = {pick[2], pick[1]};
      src_op[p].addr = pick_addr;
      src_op[p].size = pk.size;
      src_op[p].is_unsigned = pk.is_unsigned;
      src_op[p].load = pk.load;
      src_op[p].amo = pk.amo;
      src_op[p].amo_fn = pk.amo_fn;
      src_op[p].wipe = pa.wipe;
      src_op[p].rd_zero = pk.rd_zero;
      src_op[p].lookup = pa.lookup;
      src_op[p].read = pa.read;
      src_op[p].dw_write = pa.dw_write;
      src_op[p].merge = pa.merge;
    end
  end

  // Select the sets of both sources apart
  logic [PIPES-1:0][5:0] pins_set;
  logic [PIPES-1:0][5:0] skid_set;

  assign pins_set = pipe_sets(pins_op, rt_lane);
  assign skid_set = pipe_sets(skid_mem[head] & skid_mask[head], head_lane);

  // Decode the one-hot set of each pin lane from its address, and pick it with
  // the same priority as the set, so that the memory class arrives at the last
  // select. The set is not masked with the pipe's valid bit, which comes late
  // from the split, because every user of it is qualified by op_valid.
  logic [LANES-1:0][SETS-1:0] lane_set_hot;
  logic [PIPES-1:0][SETS-1:0] pins_set_hot;
  logic [PIPES-1:0][SETS-1:0] skid_set_hot;
  logic [PIPES-1:0][SETS-1:0] src_set_hot;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_set_hot[k] = SETS'(1) << rt_lane[k].addr[11:6];
    end
    pins_set_hot[0] = pins_op[0] ? lane_set_hot[0] : (pins_op[1] ? lane_set_hot[1] : lane_set_hot[2]);
    pins_set_hot[1] = (pins_op[0] & pins_op[1]) ? lane_set_hot[1] : lane_set_hot[2];
    for (int p = 0; p < PIPES; p++) begin
      skid_set_hot[p] = SETS'(1) << skid_set[p];
      src_set_hot[p] = skid_any ? skid_set_hot[p] : pins_set_hot[p];
    end
  end

  // Hold a sub-bundle one cycle behind a merged write to one of its banks
  logic capture;
  logic load_data;

  assign capture = src_valid & !in_hold & !miss_outstanding & !bank_hold & !kill;
  assign load_data = src_valid & !in_hold & !miss_outstanding;
  assign in_advance = in_valid & !in_wait & !lookup_miss & !kill;

  // Read the tags of the incoming sub-bundle, or of IN after its fill
  // The read runs even when the sub-bundle is held, because a held IN reads its tags again.
  logic refetch;

  assign refetch = in_valid & in_wait & refill_done;
  assign tag_read = refetch | (src_valid & !miss_outstanding & !(in_valid & in_wait));

  // Bring the pin set in at the last select, because every other source starts at a flop
  logic                  pins_tag;
  logic [PIPES-1:0][5:0] held_tag;

  assign pins_tag = !tag_write & !refetch & !skid_any;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      held_tag[p] = tag_write ? fill_set : (refetch ? op_addr[p][11:6] : skid_set[p]);
      tag_addr[p] = pins_tag ? pins_set[p] : held_tag[p];
    end
  end

  // IN control
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      in_valid <= 1'b0;
      in_wait <= 1'b0;
    end else if (in_hold) begin
      in_wait <= in_wait ? !refill_done : 1'b1;
    end else begin
      in_valid <= capture;
      in_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_mask <= '0;
      in_last <= 1'b0;
      in_rmw_banks <= '0;
    end else if (capture) begin
      in_mask <= keep;
      in_last <= sub_last;
      in_rmw_banks <= src_rmw_banks;
    end
  end

  // IN lane data, with the load and the incoming instructions for the lanes' own decode registers
  assign in_load = load_data;

  for (genvar k = 0; k < LANES; k++) begin : gen_in_lane
    assign in_insn_next[k] = src_lane[k].insn;

    chk_ctl_gated_reg #(.WIDTH($bits(lane_t))) u_in_lane (
      .clk(clk),
      .scan_en(scan_en),
      .enable(load_data),
      .d(src_lane[k]),
      .q(in_lane[k])
    );
  end

  // IN pipe operations
  pipe_op_t [PIPES-1:0] in_op;

  chk_ctl_gated_reg #(.WIDTH($bits(pipe_op_t) * PIPES)) u_in_op (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load_data),
    .d(src_op),
    .q(in_op)
  );

  // Hold the cache's one-hot set apart from the address, which also drives the banks and tags
  chk_ctl_gated_reg #(.WIDTH(PIPES * SETS)) u_in_set (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load_data),
    .d(src_set_hot),
    .q(op_set_hot)
  );

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      op_valid[p] = in_op[p].valid;
      op_lane[p] = in_op[p].lane;
      op_addr[p] = in_op[p].addr;
      op_size[p] = in_op[p].size;
      op_unsigned[p] = in_op[p].is_unsigned;
      op_load[p] = in_op[p].load;
      op_amo[p] = in_op[p].amo;
      op_amo_fn[p] = in_op[p].amo_fn;
      op_wipe[p] = in_op[p].wipe;
      op_rd_zero[p] = in_op[p].rd_zero;
      op_lookup[p] = in_op[p].lookup;
      op_read[p] = in_op[p].read;
      op_dw_write[p] = in_op[p].dw_write;
      op_merge[p] = in_op[p].merge;
    end
  end

  // Write a taken bundle into the free skid entry
  // rt_ready counts the bundle taken now as if it stays in the skid, so that it never depends on the split or a miss.
  logic                  target;
  logic [1:0]            written;
  logic [1:0]            head_capture;
  logic [1:0][LANES-1:0] skid_mask_next;

  assign target = skid_valid[0];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      written[e] = pins_valid & (target == 1'(e));
      head_capture[e] = skid_any & (head == 1'(e)) & capture;
      skid_valid_next[e] = skid_valid[e];
      skid_mask_next[e] = skid_mask[e];
      // Keep a bundle taken at the flush edge, because it has passed the epoch check
      if (kill) begin
        skid_valid_next[e] = written[e];
        skid_mask_next[e] = rt_lane_valid;
      end else if (head_capture[e]) begin
        skid_valid_next[e] = !sub_last;
        skid_mask_next[e] = rest_mask;
      end else if (written[e]) begin
        skid_valid_next[e] = skid_any | !(capture & sub_last);
        skid_mask_next[e] = (!skid_any & capture) ? rest_mask : rt_lane_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
      skid_mask <= '0;
      skid_older <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_mask <= skid_mask_next;
      skid_older <= skid_older_next;
    end
  end

  // Clear rt_ready from the synchroniser one edge ahead of rst, so that no
  // bundle is taken in the first cycle of a core-domain reset
  always_ff @(posedge clk) begin
    if (rst || rst_sync) begin
      rt_ready_q <= 1'b0;
    end else begin
      rt_ready_q <= !block_input & !(&skid_valid) & !(skid_any & take);
    end
  end

  // Skid lane classes
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (take && target == 1'(e)) begin
        skid_mem[e] <= pins_mem;
        skid_wipe[e] <= pins_wipe;
        skid_same[e] <= pins_same;
        skid_pairs[e] <= pins_pairs;
      end
    end
  end

  // Skid lane data
  for (genvar e = 0; e < 2; e++) begin : gen_skid_entry
    for (genvar k = 0; k < LANES; k++) begin : gen_skid_lane
      chk_ctl_gated_reg #(.WIDTH($bits(lane_t))) u_skid_lane (
        .clk(clk),
        .scan_en(scan_en),
        .enable(take & (target == 1'(e))),
        .d(rt_lane[k]),
        .q(skid_lane[e][k])
      );
    end
  end

endmodule
