// ============================================================================
// mie_ingress.sv  Stream skid buffers, arbiter, gearbox and pad FIFOs
// ============================================================================

module mie_ingress
  import mie_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_n_async,
  input  logic                   scan_en,

  input  logic                   wrd_valid,
  output logic                   wrd_ready,
  input  logic [255:0]           wrd_data,
  input  logic                   wrd_last,
  input  logic [39:0]            wrd_addr,
  input  logic                   wrd_key_id,
  input  logic                   wrd_partial,

  input  logic                   rdd_valid,
  output logic                   rdd_ready,
  input  logic [255:0]           rdd_data,
  input  logic                   rdd_last,
  input  logic [39:0]            rdd_addr,
  input  logic                   rdd_key_id,

  input  logic                   pad_valid,
  output logic [1:0]             pad_ready,
  input  logic                   pad_dir,
  input  logic [39:0]            pad_addr,
  input  logic [63:0]            pad_data,

  input  logic                   cfg_enable,
  input  logic                   cfg_key_active,

  input  logic [1:0]             line_credit,
  input  logic [1:0]             line_hold,

  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][63:0] lane_word,
  output logic [1:0]             lane_phase,

  output logic [1:0]             lookup_valid,
  output logic [33:0]            lookup_chunk,

  output logic                   start_valid,
  output logic                   start_dir,

  output logic                   line_valid,
  output logic                   line_dir,
  output logic [39:0]            line_addr,
  output logic                   line_key_id,
  output logic                   line_partial,
  output logic                   line_malformed,
  output logic                   line_key_bad,
  output logic                   line_pad_bad,

  input  logic [1:0]             pad_pop,
  output logic [1:0][63:0]       pad_head,
  output logic                   read_waiting,
  output logic                   read_accept,

  output logic                   idle
);

  localparam int PHASES = (LANES == 4) ? 2 : 3;
  localparam int PAD_POINTER = $clog2(PAD_DEPTH);

  // Pad pointer sums wrap at the FIFO depth
  function automatic logic [PAD_POINTER-1:0] pad_pointer_add(input logic [PAD_POINTER-1:0] pointer,
                                                             input logic [PAD_POINTER:0]   offset);
    logic [PAD_POINTER+1:0] sum;
    sum = {2'b00, pointer} + {1'b0, offset};
    if (sum >= (PAD_POINTER+2)'(PAD_DEPTH)) begin
      sum = sum - (PAD_POINTER+2)'(PAD_DEPTH);
    end
    return sum[PAD_POINTER-1:0];
  endfunction

  typedef struct packed {
    logic         live;
    logic         partial;
    logic         key_id;
    logic [39:0]  addr;
    logic         last;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [39:0] addr;
    logic [63:0] data;
  } pad_t;

  // ==========================================================================
  // Stream skid buffers
  // ==========================================================================

  logic [1:0]      in_valid;
  beat_t [1:0]     in_beat;
  beat_t [1:0][1:0] entry;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [1:0][1:0] count;
  logic [1:0][1:0] count_next;
  logic [1:0]      ready_q;
  logic [1:0]      push;
  logic [1:0]      pop;
  logic [1:0]      gear_pop;
  logic [1:0]      drop_pop;
  logic [1:0]      head_valid;
  logic [1:0]      second_valid;
  beat_t [1:0]     head;
  beat_t [1:0]     second;

  assign in_valid[0] = wrd_valid;
  assign in_valid[1] = rdd_valid;

  // Beats are tagged live while enabled
  assign in_beat[0] = '{live: cfg_enable, partial: wrd_partial, key_id: wrd_key_id, addr: wrd_addr,
                        last: wrd_last, data: wrd_data};
  assign in_beat[1] = '{live: cfg_enable, partial: 1'b0, key_id: rdd_key_id, addr: rdd_addr,
                        last: rdd_last, data: rdd_data};

  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign push[s]         = in_valid[s] & ready_q[s];
    assign pop[s]          = gear_pop[s] | drop_pop[s];
    assign head_valid[s]   = count[s] != 2'd0;
    assign second_valid[s] = count[s] == 2'd2;
    assign head[s]         = entry[s][read_pointer[s]];
    assign second[s]       = entry[s][~read_pointer[s]];
    assign count_next[s]   = count[s] + {1'b0, push[s]} - {1'b0, pop[s]};

    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic  entry_clk;
      beat_t beat;

      mie_clock_gate u_gate (
        .clk         (clk),
        .enable      (push[s] & (write_pointer[s] == i[0])),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        beat <= in_beat[s];
      end

      assign entry[s][i] = beat;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[s] <= 1'b0;
        read_pointer[s]  <= 1'b0;
        count[s]         <= 2'd0;
        ready_q[s]       <= 1'b0;
      end else begin
        write_pointer[s] <= write_pointer[s] ^ push[s];
        read_pointer[s]  <= read_pointer[s] ^ pop[s];
        count[s]         <= count_next[s];
        ready_q[s]       <= count_next[s] != 2'd2;
      end
    end
  end

  assign wrd_ready = ready_q[0] & rst_n_async;
  assign rdd_ready = ready_q[1] & rst_n_async;

  // ==========================================================================
  // Pad FIFOs
  // ==========================================================================

  pad_t [1:0][PAD_DEPTH-1:0]   pad_entry;
  logic [1:0][PAD_POINTER-1:0] pad_write_pointer;
  logic [1:0][PAD_POINTER-1:0] pad_read_pointer;
  logic [1:0][PAD_POINTER:0]   pad_count;
  logic [1:0][PAD_POINTER:0]   pad_count_next;
  logic [1:0][PAD_POINTER:0]   pad_reserved;
  logic [1:0][PAD_POINTER:0]   pad_reserved_next;
  logic [1:0]                  pad_ready_q;
  logic [1:0]                  pad_push;
  logic [1:0]                  pad_keep;
  logic [1:0]                  pad_flush;
  logic [1:0]                  pad_available;
  logic [1:0]                  pad_bad;
  logic [1:0]                  line_waiting;
  logic [1:0]                  start_of;
  logic [1:0][PAD_POINTER-1:0] pad_check_pointer;
  logic [1:0]                  dropping;

  for (genvar d = 0; d < 2; d++) begin : g_pad
    // While disabled, pads are kept only for a live line that waits
    assign line_waiting[d]      = head_valid[d] & head[d].live & ~dropping[d];
    assign pad_keep[d]          = cfg_enable | line_waiting[d];
    assign pad_flush[d]         = ~pad_keep[d];
    assign pad_push[d]          = pad_valid & (pad_dir == d[0]) & pad_ready_q[d] & pad_keep[d];
    assign pad_available[d]     = pad_count[d] > pad_reserved[d];
    assign pad_check_pointer[d] = pad_pointer_add(pad_read_pointer[d], pad_reserved[d]);
    assign pad_bad[d]           = pad_entry[d][pad_check_pointer[d]].addr != head[d].addr;
    assign pad_head[d]          = pad_entry[d][pad_read_pointer[d]].data;

    assign pad_reserved_next[d] = pad_reserved[d] + {{PAD_POINTER{1'b0}}, start_of[d]}
                                  - {{PAD_POINTER{1'b0}}, pad_pop[d]};
    assign pad_count_next[d]    = pad_flush[d] ? pad_reserved_next[d]
                                               : pad_count[d] + {{PAD_POINTER{1'b0}}, pad_push[d]}
                                                 - {{PAD_POINTER{1'b0}}, pad_pop[d]};

    for (genvar i = 0; i < PAD_DEPTH; i++) begin : g_entry
      logic entry_clk;
      pad_t pad;

      mie_clock_gate u_gate (
        .clk         (clk),
        .enable      (pad_push[d] & (pad_write_pointer[d] == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        pad <= '{addr: pad_addr, data: pad_data};
      end

      assign pad_entry[d][i] = pad;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pad_write_pointer[d] <= '0;
        pad_read_pointer[d]  <= '0;
        pad_count[d]         <= '0;
        pad_reserved[d]      <= '0;
        pad_ready_q[d]       <= 1'b0;
      end else begin
        pad_read_pointer[d]  <= pad_pointer_add(pad_read_pointer[d], {{PAD_POINTER{1'b0}}, pad_pop[d]});
        pad_count[d]         <= pad_count_next[d];
        pad_reserved[d]      <= pad_reserved_next[d];
        pad_ready_q[d]       <= pad_count_next[d] != PAD_DEPTH[PAD_POINTER:0];
        if (pad_flush[d]) begin
          pad_write_pointer[d] <= pad_pointer_add(pad_pointer_add(pad_read_pointer[d],
                                                                  {{PAD_POINTER{1'b0}}, pad_pop[d]}),
                                                  pad_reserved_next[d]);
        end else begin
          pad_write_pointer[d] <= pad_pointer_add(pad_write_pointer[d], {{PAD_POINTER{1'b0}}, pad_push[d]});
        end
      end
    end
  end

  assign pad_ready    = pad_ready_q & {2{rst_n_async}};
  assign read_waiting = line_waiting[1];

  // ==========================================================================
  // Read lines accepted at the port
  // ==========================================================================

  // The port tracks the gearbox's line boundaries, so that an expected chunk
  // MAC can be held behind every read line whose first beat came before it
  localparam logic [1:0] PLACE_FIRST  = 2'd0;
  localparam logic [1:0] PLACE_SECOND = 2'd1;
  localparam logic [1:0] PLACE_TAIL   = 2'd2;

  logic [1:0] read_place;

  assign read_accept = push[1] & (read_place == PLACE_FIRST) & in_beat[1].live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_place <= PLACE_FIRST;
    end else if (push[1]) begin
      if (rdd_last) begin
        read_place <= PLACE_FIRST;
      end else if (read_place != PLACE_FIRST) begin
        read_place <= PLACE_TAIL;
      end else if (in_beat[1].live) begin
        read_place <= PLACE_SECOND;
      end
    end
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic       busy;
  logic       select;
  logic       last_select;
  logic [1:0] phase;
  logic [1:0] eligible;
  logic       start;
  logic       chosen;

  for (genvar s = 0; s < 2; s++) begin : g_eligible
    assign eligible[s] = head_valid[s] & head[s].live & ~dropping[s] & pad_available[s]
                         & line_credit[s] & ~line_hold[s];
  end

  // Round robin at line boundaries
  assign start  = ~busy & (|eligible);
  assign chosen = (&eligible) ? ~last_select : eligible[1];

  assign start_valid = start;
  assign start_dir   = chosen;

  for (genvar d = 0; d < 2; d++) begin : g_start
    assign start_of[d]     = start & (chosen == d[0]);
    assign lookup_valid[d] = start_of[d];
  end

  assign lookup_chunk = head[chosen].addr[39:6];

  // ==========================================================================
  // Line descriptor
  // ==========================================================================

  logic        line_sel;
  /* verilator lint_off UNUSEDSIGNAL */
  beat_t       line_head;
  beat_t       line_second;
  logic        line_second_valid;
  logic        line_head_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [39:0] desc_addr;
  logic        desc_key_id;
  logic        desc_partial;
  logic        desc_key_bad;
  logic        desc_pad_bad;
  logic        desc_short;
  logic        desc_long;
  logic        start_short;
  logic        start_key_bad;

  assign line_sel          = busy ? select : chosen;
  assign line_head         = head[line_sel];
  assign line_second       = second[line_sel];
  assign line_head_valid   = head_valid[line_sel];
  assign line_second_valid = second_valid[line_sel];
  assign start_short       = line_head.last;
  assign start_key_bad     = line_head.key_id != cfg_key_active;

  logic descriptor_clk;

  mie_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    desc_addr    <= line_head.addr;
    desc_key_id  <= line_head.key_id;
    desc_partial <= line_head.partial;
    desc_key_bad <= start_key_bad;
    desc_pad_bad <= pad_bad[chosen];
    desc_short   <= start_short;
  end

  // ==========================================================================
  // Gearbox
  // ==========================================================================

  logic issue;
  logic last_phase;
  logic long_now;
  logic hash_line;
  logic need_second;
  logic second_present;

  assign last_phase = busy & (phase == 2'(PHASES - 1));

  // Beat 1 is first read in phase 1; a short line needs no further beat
  if (LANES == 4) begin : g_need4
    assign need_second    = busy & (phase == 2'd1) & ~desc_short;
    assign second_present = line_head_valid;
    assign long_now       = need_second & ~line_head.last;
  end else begin : g_need3
    assign need_second    = busy & (phase == 2'd1) & ~desc_short;
    assign second_present = line_second_valid;
    assign long_now       = need_second & ~line_second.last;
  end

  assign issue     = start | (busy & (~need_second | second_present));
  assign hash_line = start ? ~(start_short | start_key_bad) : ~(desc_short | desc_key_bad);

  // Pops by phase
  logic gear_pop_any;

  if (LANES == 4) begin : g_pop4
    assign gear_pop_any = start | (issue & busy & (phase == 2'd1) & ~desc_short);
  end else begin : g_pop3
    assign gear_pop_any = (start & start_short)
                          | (issue & busy & (phase != 2'd0) & ~desc_short);
  end

  for (genvar s = 0; s < 2; s++) begin : g_gear_pop
    assign gear_pop[s] = gear_pop_any & (line_sel == s[0]);
  end

  // Lane words by phase
  for (genvar k = 0; k < LANES; k++) begin : g_lane_word
    if (LANES == 4) begin : g_four
      assign lane_word[k]  = line_head.data[64*k +: 64];
      assign lane_valid[k] = issue & hash_line;
    end else begin : g_three
      logic [63:0] middle_word;
      logic [63:0] final_word;
      logic [63:0] word;

      if (k == 0) begin : g_first
        assign middle_word = line_head.data[255:192];
      end else begin : g_other
        assign middle_word = line_second.data[64*(k-1) +: 64];
      end

      if (k == 2) begin : g_idle
        assign final_word = 64'd0;
      end else begin : g_tail
        assign final_word = line_head.data[64*(k+2) +: 64];
      end

      always_comb begin
        case (phase)
          2'd0:    word = line_head.data[64*k +: 64];
          2'd1:    word = middle_word;
          default: word = final_word;
        endcase
      end

      assign lane_word[k]  = word;
      assign lane_valid[k] = issue & hash_line & ~((k == 2) & (phase == 2'd2));
    end
  end

  assign lane_phase = busy ? phase : 2'd0;

  // ==========================================================================
  // Gearbox state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      select      <= 1'b0;
      last_select <= 1'b0;
      phase       <= 2'd0;
      desc_long   <= 1'b0;
    end else begin
      if (start) begin
        busy        <= 1'b1;
        select      <= chosen;
        last_select <= chosen;
        phase       <= 2'd1;
        desc_long   <= 1'b0;
      end else if (issue) begin
        if (last_phase) begin
          busy  <= 1'b0;
          phase <= 2'd0;
        end else begin
          phase <= phase + 2'd1;
        end
        if (long_now) begin
          desc_long <= 1'b1;
        end
      end
    end
  end

  // Descriptor leaves the cycle after the last phase, before a new start replaces it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= issue & last_phase;
    end
  end

  assign line_dir       = select;
  assign line_addr      = desc_addr;
  assign line_key_id    = desc_key_id;
  assign line_partial   = desc_partial;
  assign line_malformed = desc_short | desc_long;
  assign line_key_bad   = desc_key_bad;
  assign line_pad_bad   = desc_pad_bad;

  // ==========================================================================
  // Drop of long-line tails and disabled beats
  // ==========================================================================

  logic long_pop;

  // A long line starts the drop once its second beat is popped
  if (LANES == 4) begin : g_long4
    assign long_pop = long_now & second_present;
  end else begin : g_long3
    assign long_pop = issue & last_phase & desc_long;
  end

  for (genvar s = 0; s < 2; s++) begin : g_drop
    assign drop_pop[s] = head_valid[s] & ~(busy & (select == s[0])) & (dropping[s] | ~head[s].live);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dropping[s] <= 1'b0;
      end else if (long_pop & (select == s[0])) begin
        dropping[s] <= 1'b1;
      end else if (drop_pop[s] & dropping[s] & head[s].last) begin
        dropping[s] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign idle = ~busy & (count[0] == 2'd0) & (count[1] == 2'd0)
                & (pad_count[0] == '0) & (pad_count[1] == '0);

endmodule
