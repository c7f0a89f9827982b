// Retire port, skid and input register

module chk_port
  import chk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // retire bus
  input  logic                     rt_valid,
  output logic                     rt_ready,
  input  logic                     rt_epoch,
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

  // input register
  output logic                     in_valid,
  output logic                     in_wait,
  output logic                     in_advance,
  output logic                     in_last,
  output logic [LANES-1:0]         in_mask,
  output lane_t [LANES-1:0]        in_lane,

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

  // tag read at the capture edge, or again for IN after a fill
  output logic                     tag_read,
  output logic [PIPES-1:0][5:0]    tag_set
);

  // Memory operation kinds of one lane
  typedef struct packed {
    logic       mem;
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
            kind.mem = 1'b1;
            kind.load = 1'b1;
            kind.size = insn[13:12];
            kind.is_unsigned = insn[14];
          end
        end
        7'b0100011: begin
          kind.mem = 1'b1;
          kind.size = insn[13:12];
          kind.store = !insn[14];
          kind.wipe = insn[14];
        end
        7'b0100111: begin
          kind.mem = 1'b1;
          kind.wipe = 1'b1;
        end
        7'b0001111: begin
          kind.mem = (insn[14:12] == 3'b010);
          kind.wipe = (insn[14:12] == 3'b010);
        end
        7'b0101111: begin
          kind.mem = 1'b1;
          kind.size = {1'b1, insn[12]};
          kind.amo_fn = insn[31:27];
          if (insn[14:13] == 2'b01) begin
            case (insn[31:27])
              5'b00010: kind.load = 1'b1;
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
            kind.mem = 1'b1;
            kind.load = 1'b1;
          end
          3'b110, 3'b111: begin
            kind.mem = 1'b1;
            kind.store = 1'b1;
          end
          3'b101: begin
            kind.mem = 1'b1;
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

  logic                  rt_ready_q;
  logic                  skid_valid;
  logic [LANES-1:0]      skid_mask;
  lane_t [LANES-1:0]     skid_lane;
  logic [7:0]            in_rmw_banks;

  assign rt_ready = rt_ready_q;

  // Select the source: skid first, else the pins
  logic                  take;
  logic                  pins_valid;
  logic                  src_valid;
  logic [LANES-1:0]      src_mask;
  lane_t [LANES-1:0]     src_lane;

  assign take = rt_valid & rt_ready_q;
  assign pins_valid = take & (epoch_any | (rt_epoch == epoch));
  assign src_valid = skid_valid | pins_valid;
  assign src_mask = skid_valid ? skid_mask : rt_lane_valid;
  assign src_lane = skid_valid ? skid_lane : rt_lane;

  // Decode memory operations of the source lanes
  mem_kind_t [LANES-1:0] kind;
  logic [LANES-1:0]      is_mem;
  logic [LANES-1:0]      cached;
  logic [LANES-1:0]      sc_ok;
  logic [LANES-1:0][2:0] bank;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      kind[k] = decode_mem(src_lane[k].insn);
      is_mem[k] = kind[k].mem & src_mask[k];
      cached[k] = !src_lane[k].addr[39];
      sc_ok[k] = (src_lane[k].result == 64'd0);
      bank[k] = src_lane[k].addr[5:3];
    end
  end

  // Split after the second memory operation and before a repeated bank
  logic [LANES-1:0]      cut;
  logic [LANES-1:0]      keep;
  logic [LANES-1:0]      first_mem;
  logic [LANES-1:0]      second_mem;
  logic [LANES-1:0]      rest_mask;
  logic                  sub_last;

  always_comb begin
    logic [1:0] count;
    logic       conflict;
    logic       cut_seen;
    count = 2'd0;
    cut_seen = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      conflict = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (is_mem[j] && cached[j] && cached[k] && (bank[j] == bank[k])) begin
          conflict = 1'b1;
        end
      end
      cut[k] = is_mem[k] & ((count == 2'd2) | conflict);
      first_mem[k] = is_mem[k] & (count == 2'd0);
      second_mem[k] = is_mem[k] & (count == 2'd1);
      cut_seen = cut_seen | cut[k];
      keep[k] = src_mask[k] & !cut_seen;
      if (is_mem[k] && (count != 2'd2)) begin
        count = count + 2'd1;
      end
    end
  end

  assign rest_mask = src_mask & ~keep;
  assign sub_last = (rest_mask == '0);

  // Steer the first two memory operations to the pipes
  pipe_op_t [PIPES-1:0]  src_op;
  logic [PIPES-1:0][5:0] src_set;
  logic [7:0]            src_banks;
  logic [7:0]            src_rmw_banks;

  always_comb begin
    logic [LANES-1:0] pick;
    mem_kind_t        pk;
    logic             pick_cached;
    logic             pick_sc_ok;
    lane_t            pl;
    logic             store_write;
    src_banks = '0;
    src_rmw_banks = '0;
    for (int p = 0; p < PIPES; p++) begin
      pick = (p == 0) ? first_mem : (second_mem & keep);
      pk = '0;
      pl = '0;
      pick_cached = 1'b0;
      pick_sc_ok = 1'b0;
      src_op[p] = '0;
      src_set[p] = '0;
      for (int k = 0; k < LANES; k++) begin
        if ((p == 0) ? first_mem[k] : second_mem[k]) begin
          src_set[p] = src_lane[k].addr[11:6];
        end
        if (pick[k]) begin
          pk = kind[k];
          pl = src_lane[k];
          pick_cached = cached[k];
          pick_sc_ok = sc_ok[k];
          src_op[p].lane = 2'(k);
        end
      end
      store_write = pk.store | (pk.sc & pick_sc_ok);
      src_op[p].valid = |pick;
      src_op[p].addr = pl.addr;
      src_op[p].size = pk.size;
      src_op[p].is_unsigned = pk.is_unsigned;
      src_op[p].load = pk.load;
      src_op[p].amo = pk.amo;
      src_op[p].amo_fn = pk.amo_fn;
      src_op[p].wipe = pk.wipe & pick_cached;
      src_op[p].rd_zero = pk.rd_zero;
      src_op[p].lookup = pick_cached & (pk.load | pk.amo | store_write);
      src_op[p].read = pick_cached & (pk.load | pk.amo | (store_write & (pk.size != 2'd3)));
      src_op[p].dw_write = pick_cached & store_write & (pk.size == 2'd3);
      src_op[p].merge = pick_cached & (pk.amo | (store_write & (pk.size != 2'd3)));
      if ((|pick) && pick_cached) begin
        src_banks[pl.addr[5:3]] = 1'b1;
        if (pk.amo || ((pk.store || pk.sc) && (pk.size != 2'd3))) begin
          src_rmw_banks[pl.addr[5:3]] = 1'b1;
        end
      end
    end
  end

  // Hold a sub-bundle one cycle behind a merged write to one of its banks
  logic bank_hold;
  logic in_hold;
  logic capture;
  logic load_data;

  assign bank_hold = in_valid & (|(in_rmw_banks & src_banks));
  assign in_hold = in_valid & (in_wait | lookup_miss);
  assign capture = src_valid & !in_hold & !miss_outstanding & !bank_hold & !kill;
  assign load_data = src_valid & !in_hold & !miss_outstanding;
  assign in_advance = in_valid & !in_wait & !lookup_miss & !kill;

  // Read the tags of the incoming sub-bundle, or of IN after its fill
  // The read runs even when the sub-bundle is held, because a held IN reads its tags again.
  logic refetch;

  assign refetch = in_valid & in_wait & refill_done;
  assign tag_read = refetch | (src_valid & !miss_outstanding & !(in_valid & in_wait));

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      tag_set[p] = refetch ? op_addr[p][11:6] : src_set[p];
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

  // IN lane data
  for (genvar k = 0; k < LANES; k++) begin : gen_in_lane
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

  // Skid control
  logic             skid_next;
  logic [LANES-1:0] skid_mask_next;

  always_comb begin
    skid_next = skid_valid;
    skid_mask_next = skid_mask;
    // A bundle taken at the flush edge has passed the epoch check, so keep it
    if (kill) begin
      skid_next = pins_valid;
      skid_mask_next = rt_lane_valid;
    end else if (skid_valid) begin
      if (capture) begin
        skid_next = !sub_last;
        skid_mask_next = rest_mask;
      end
    end else if (pins_valid) begin
      skid_next = !(capture && sub_last);
      skid_mask_next = capture ? rest_mask : rt_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      rt_ready_q <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      rt_ready_q <= !skid_next && !block_input;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_mask <= '0;
    end else begin
      skid_mask <= skid_mask_next;
    end
  end

  // Skid lane data, loaded whenever a bundle is taken (the skid is empty then)
  for (genvar k = 0; k < LANES; k++) begin : gen_skid_lane
    chk_ctl_gated_reg #(.WIDTH($bits(lane_t))) u_skid_lane (
      .clk(clk),
      .scan_en(scan_en),
      .enable(take),
      .d(rt_lane[k]),
      .q(skid_lane[k])
    );
  end

endmodule
