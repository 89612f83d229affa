module rx_ctrl
  import uwb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // bus side
  input  logic                  sym_valid,
  input  logic [4:0]            sym_c31,
  input  logic                  det_valid,
  input  logic [4:0]            det_q,
  input  logic [4:0]            det_p,
  input  logic                  aligned,
  output logic                  search_start,

  // symbol tags, three cycles after the bus
  output logic                  tag_valid,
  output logic [31:0]           tag_symbol,
  output logic                  tag_est_first,
  output logic                  tag_est_enable,
  output logic                  tag_est_negative,
  output logic                  tag_est_last,
  output logic                  tag_update,
  output logic                  tag_train,
  output logic [4:0]            tag_chip_index,
  output logic                  tag_bias,
  output logic                  tag_track,
  output logic                  tag_sample,
  output logic                  tag_window,
  output logic                  tag_frame_first,
  output logic                  tag_header_first,
  output logic                  tag_timeout,
  output logic [4:0]            est_phase,
  output logic                  est_cancel,

  // decision side, tags and results of the symbol at z
  input  logic                  out_valid,
  input  logic [31:0]           out_symbol,
  input  logic                  out_frame_first,
  input  logic                  out_track,
  input  logic                  out_header_first,
  input  logic                  out_timeout,
  input  logic signed [29:0]    out_z,
  input  logic [6*FINGERS-1:0]  out_tap,
  input  logic [10*FINGERS-1:0] out_weight,

  output logic                  dec_valid,
  output logic                  dec_bit,
  output logic                  dec_start,
  output logic                  dec_abort,
  input  logic                  df_sfd,
  input  logic                  df_end,
  output logic                  frame_end,

  output logic                  trace_valid,
  output logic [31:0]           trace_symbol,
  output logic [29:0]           trace_z,
  output logic                  trace_bit,
  output logic [6*FINGERS-1:0]  trace_tap,
  output logic [10*FINGERS-1:0] trace_weight,

  output logic [2:0]            state
);

  // frame symbol index k = n - n_s
  localparam int K_EST_LAST     = EST_SYMBOLS - 1;
  localparam int K_TRAIN        = TRAIN_OFFSET;
  localparam int K_BIAS         = TRAIN_OFFSET + TRAIN_SYMBOLS - BIAS_SYMBOLS;
  localparam int K_HEADER       = TRAIN_OFFSET + TRAIN_SYMBOLS;
  localparam int K_TIMEOUT      = K_HEADER + SFD_TIMEOUT - 1;
  localparam int K_MAX          = 16383;

  // tracking windows from K_HEADER, the limit sampled EL_LEAD before the end
  // The window must stay a power of two, because its position is read from
  // the low bits of k.
  localparam int EL_WINDOW      = 128;
  localparam int EL_LEAD        = 32;
  localparam int K_WINDOW       = K_HEADER + EL_WINDOW - 1;
  localparam int K_SAMPLE       = K_WINDOW - EL_LEAD;

  // registered bus side
  // The chip target mod31(q* + 2) of a detection is formed here, and its
  // compare with c31 is made one cycle ahead of the frame timeline.
  logic        valid_1, det_1, aligned_1;
  logic [4:0]  det_p_1;
  logic [4:0]  det_target_1;
  logic        det_match_1, code_match_1;
  logic [4:0]  code_target;
  logic        code_load;

  function automatic logic [4:0] mod31(input logic [5:0] value);
    return (value >= 6'd31) ? 5'(value - 6'd31) : value[4:0];
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_1      <= 1'b0;
      det_1        <= 1'b0;
      aligned_1    <= 1'b0;
      det_p_1      <= '0;
      det_target_1 <= 5'd2;
      det_match_1  <= 1'b0;
      code_match_1 <= 1'b0;
    end else begin
      valid_1      <= sym_valid;
      det_1        <= det_valid;
      aligned_1    <= aligned;
      det_p_1      <= det_p;
      det_target_1 <= mod31({1'b0, det_q} + 6'd2);
      det_match_1  <= sym_c31 == mod31({1'b0, det_q} + 6'd2);
      code_match_1 <= code_load ? sym_c31 == det_target_1 : sym_c31 == code_target;
    end

  // start of the symbol stream
  logic        valid_before;
  logic        restart;
  logic [31:0] next_symbol;
  logic [31:0] symbol;

  assign restart = valid_1 && !valid_before;
  assign symbol  = restart ? 32'd0 : next_symbol;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_before <= 1'b0;
      next_symbol  <= '0;
    end else begin
      valid_before <= valid_1;
      if (valid_1)
        next_symbol <= symbol + 1'b1;
    end

  // frame timeline on the bus
  // starting only chooses between values formed from registers, so the
  // index increments and their compares stay off its path.
  logic        aligned_now;
  logic        leaving;
  logic        searching;
  logic        waiting;
  logic        framing;
  logic [13:0] frame_index;
  logic [4:0]  chip_index;
  logic [13:0] frame_step;
  logic [4:0]  chip_step;
  logic        restart_pending;
  logic        restart_armed;
  logic [31:0] restart_symbol;
  logic [31:0] restart_before;
  logic        restart_same, restart_ahead;
  logic        restart_due;
  logic        frame_over;
  logic [31:0] frame_last_symbol;
  logic        live;

  logic        at_train, at_header;

  logic        starting;
  logic [13:0] k;
  logic [4:0]  m;
  logic        detected;

  assign aligned_now = aligned_1 && !restart;
  assign leaving     = valid_1 && !aligned_now;
  assign detected    = valid_1 && aligned_now && searching && !framing && !waiting && det_1;
  assign code_load   = detected && !frame_over;
  assign starting    = valid_1 && aligned_now && (detected ? det_match_1 : waiting && code_match_1);
  assign k           = starting ? 14'd0 : frame_index;
  assign m           = starting ? 5'd0 : chip_index;
  assign frame_step  = (frame_index == 14'(K_MAX)) ? frame_index : frame_index + 1'b1;
  assign chip_step   = (chip_index == 5'd30) ? 5'd0 : chip_index + 1'b1;
  assign restart_due = restart_armed && (valid_before ? restart_ahead : restart_same);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      searching       <= 1'b0;
      waiting         <= 1'b0;
      framing         <= 1'b0;
      code_target     <= 5'd2;
      est_phase       <= '0;
      restart_pending <= 1'b0;
      search_start    <= 1'b0;
    end else begin
      search_start <= 1'b0;

      if (leaving) begin
        searching       <= 1'b0;
        waiting         <= 1'b0;
        framing         <= 1'b0;
        restart_pending <= 1'b0;
      end else if (frame_over) begin
        searching       <= 1'b1;
        waiting         <= 1'b0;
        framing         <= 1'b0;
        restart_pending <= 1'b1;
      end else if (valid_1) begin
        if (!searching && !framing && !waiting)
          searching <= 1'b1;
        if (restart_pending && restart_due) begin
          search_start    <= 1'b1;
          restart_pending <= 1'b0;
        end
        if (detected) begin
          code_target <= det_target_1;
          est_phase   <= det_p_1;
          waiting     <= 1'b1;
        end
        if (starting) begin
          waiting     <= 1'b0;
          framing     <= 1'b1;
        end
      end
    end

  // The frame index and chip index do not wait for frame_over, which comes
  // late from the deframer. After a frame end they are read only through
  // tags of symbols outside a frame, which nothing uses, until the next
  // start sets them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_index <= '0;
      chip_index  <= '0;
      at_train    <= 1'b0;
      at_header   <= 1'b0;
    end else if (valid_1 && !leaving) begin
      if (starting) begin
        frame_index <= 14'd1;
        chip_index  <= 5'd1;
        at_train    <= K_TRAIN == 1;
        at_header   <= K_HEADER == 1;
      end else if (framing) begin
        frame_index <= frame_step;
        chip_index  <= chip_step;
        at_train    <= frame_index == 14'(K_TRAIN - 1);
        at_header   <= frame_index == 14'(K_HEADER - 1);
      end
    end

  // The restart symbol follows every decision of a live frame, so that the
  // frame end only has to stop it. It is read only while a restart is pending,
  // and no frame is live then.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      restart_symbol <= '0;
      restart_before <= '0;
    end else if (live) begin
      restart_symbol <= frame_last_symbol + 32'(SEARCH_RESTART - 3);
      restart_before <= frame_last_symbol + 32'(SEARCH_RESTART - 4);
    end

  // restart compare a cycle ahead
  // Both outcomes of the symbol count are compared from registers, and
  // valid_before picks the one that holds now. The compares are stale in the
  // first cycle of a pending restart, so restart_armed blocks that cycle. It
  // is never the due cycle, because the decision of n_e leaves 28 cycles
  // after its bus symbol and n_e + 29 needs 29 cycles to reach this stage.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      restart_armed <= 1'b0;
      restart_same  <= 1'b0;
      restart_ahead <= 1'b0;
    end else begin
      restart_armed <= restart_pending && !leaving && !frame_over && !(valid_1 && restart_due);
      restart_same  <= next_symbol == restart_symbol;
      restart_ahead <= next_symbol == restart_before;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (restart_pending && valid_1 && !leaving && !frame_over) begin
      if (!restart_armed)
        assert (next_symbol != restart_symbol)
          else $error("restart due in the first cycle of a pending restart");
      assert (restart_due == (next_symbol == restart_symbol))
        else $error("registered restart compare differs from the symbol count");
    end
`endif

  // index of the symbol, then its tags
  logic        valid_2, in_frame_2;
  logic [31:0] symbol_2;
  logic [13:0] k_2;
  logic [4:0]  m_2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_2    <= 1'b0;
      in_frame_2 <= 1'b0;
      symbol_2   <= '0;
      k_2        <= '0;
      m_2        <= '0;
    end else begin
      valid_2    <= valid_1;
      in_frame_2 <= valid_1 && aligned_now && (starting || framing) && !frame_over;
      symbol_2   <= symbol;
      k_2        <= k;
      m_2        <= m;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_valid        <= 1'b0;
      tag_symbol       <= '0;
      tag_est_first    <= 1'b0;
      tag_est_enable   <= 1'b0;
      tag_est_negative <= 1'b0;
      tag_est_last     <= 1'b0;
      tag_update       <= 1'b0;
      tag_train        <= 1'b0;
      tag_chip_index   <= '0;
      tag_bias         <= 1'b0;
      tag_track        <= 1'b0;
      tag_sample       <= 1'b0;
      tag_window       <= 1'b0;
      tag_frame_first  <= 1'b0;
      tag_header_first <= 1'b0;
      tag_timeout      <= 1'b0;
      est_cancel       <= 1'b0;
    end else begin
      tag_valid        <= valid_2;
      tag_symbol       <= symbol_2;
      tag_est_first    <= in_frame_2 && k_2 == 14'd0;
      tag_est_enable   <= in_frame_2 && k_2 <= 14'(K_EST_LAST);
      tag_est_negative <= PILOT_CODE[m_2];
      tag_est_last     <= in_frame_2 && k_2 == 14'(K_EST_LAST);
      tag_update       <= in_frame_2 && k_2 >= 14'(K_TRAIN);
      tag_train        <= in_frame_2 && k_2 >= 14'(K_TRAIN) && k_2 < 14'(K_HEADER);
      tag_chip_index   <= m_2;
      tag_bias         <= in_frame_2 && k_2 >= 14'(K_BIAS) && k_2 < 14'(K_HEADER);
      tag_track        <= in_frame_2 && k_2 >= 14'(K_HEADER);
      tag_sample       <= in_frame_2 && k_2 >= 14'(K_SAMPLE) && k_2[6:0] == 7'(K_SAMPLE % EL_WINDOW);
      tag_window       <= in_frame_2 && k_2 >= 14'(K_WINDOW) && k_2[6:0] == 7'(K_WINDOW % EL_WINDOW);
      tag_frame_first  <= in_frame_2 && k_2 == 14'(K_TRAIN);
      tag_header_first <= in_frame_2 && k_2 == 14'(K_HEADER);
      tag_timeout      <= in_frame_2 && k_2 == 14'(K_TIMEOUT);
      est_cancel       <= leaving || frame_over;
    end

  // decisions toward the deframer
  logic        sfd_seen;
  logic        abort_now;
  logic        out_live;
  logic        trace_timeout;
  logic        frame_end_near;
  logic        dec_valid_far;

  assign frame_end_near = dec_valid && df_end;
  assign abort_now      = trace_valid && trace_timeout && !sfd_seen && !(dec_valid && df_sfd);
  assign frame_over     = live && (frame_end_near || abort_now);

  // The frame end that loads the combiner's finger fields, about 190
  // enables, is formed from a copy of dec_valid, so that it is placed beside
  // them and the frame_over cone keeps its own AND here. The copy is kept,
  // or synthesis merges it with dec_valid.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      dec_valid_far <= 1'b0;
    else
      dec_valid_far <= out_live && out_track && !leaving;

  assign frame_end = dec_valid_far && df_end;
  assign out_live   = out_valid && (out_frame_first || live) && !frame_over;

  assign frame_last_symbol = trace_symbol;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      live           <= 1'b0;
      sfd_seen       <= 1'b0;
      dec_valid      <= 1'b0;
      dec_bit        <= 1'b0;
      dec_start      <= 1'b0;
      dec_abort      <= 1'b0;
      trace_valid    <= 1'b0;
      trace_timeout  <= 1'b0;
      trace_symbol   <= '0;
      trace_z        <= '0;
      trace_bit      <= 1'b0;
      trace_tap      <= '0;
      trace_weight   <= '0;
    end else begin
      dec_abort <= abort_now || (live && leaving);

      if (frame_over || leaving)
        live <= 1'b0;
      else if (out_valid && out_frame_first)
        live <= 1'b1;

      if (out_valid && out_frame_first)
        sfd_seen <= 1'b0;
      else if (dec_valid && df_sfd)
        sfd_seen <= 1'b1;

      dec_valid     <= out_live && out_track && !leaving;
      dec_bit       <= out_z[29];
      dec_start     <= out_live && out_header_first;
      trace_valid   <= out_live && !leaving;
      trace_timeout <= out_timeout;
      trace_symbol  <= out_symbol;
      trace_z       <= out_z;
      trace_bit     <= out_z[29];
      trace_tap     <= out_tap;
      trace_weight  <= out_weight;
    end

  // receiver state
  // PAYLOAD starts with the 25th decision after the delimiter. The compares
  // of the state update are flags registered with their counts, which keeps
  // the frame index compares off the state path.
  logic [4:0] header_count;
  logic       header_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_count <= '0;
      header_last  <= 1'b0;
    end else if (dec_valid && df_sfd) begin
      header_count <= '0;
      header_last  <= 1'b0;
    end else if (dec_valid && sfd_seen && header_count != 5'd25) begin
      header_count <= header_count + 1'b1;
      header_last  <= header_count == 5'd23;
    end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (valid_1 && framing)
      assert (at_train == (frame_index == 14'(K_TRAIN)) && at_header == (frame_index == 14'(K_HEADER)))
        else $error("frame index flags differ from the frame index");
    if (dec_valid)
      assert (header_last == (header_count == 5'd24))
        else $error("header flag differs from the header count");
    if (dec_valid || dec_valid_far)
      assert (dec_valid_far == dec_valid)
        else $error("copy of dec_valid differs from dec_valid");
  end
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst)
      state <= ST_ALIGN;
    else if (leaving)
      state <= ST_ALIGN;
    else if (frame_over)
      state <= ST_SEARCH;
    else if (dec_valid && sfd_seen && header_last)
      state <= ST_PAYLOAD;
    else if (valid_1) begin
      if (state == ST_ALIGN)
        state <= ST_SEARCH;
      if (detected)
        state <= ST_ESTIMATE;
      if (!starting && framing) begin
        if (at_train)
          state <= ST_TRAIN;
        if (at_header)
          state <= ST_HEADER;
      end
    end

endmodule
