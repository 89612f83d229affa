module capture_buffer
  import uwb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   eth_clk,
  input  logic                   eth_rst,

  // symbol bus and triggers, core domain
  input  logic [SYMBOL_BITS-1:0] sym,
  input  logic                   sym_valid,
  input  logic                   det_valid,
  input  logic [15:0]            cfg_post,
  input  logic                   cfg_on_acq,
  input  logic                   trigger_start,
  output logic                   trigger_done,
  output logic                   trigger_error,
  output logic                   capture_done,

  // frozen capture and read port, eth domain
  output logic                   cap_valid,
  output logic [15:0]            cap_number,
  output logic [15:0]            cap_post,
  output logic [13:0]            cap_recorded,
  output logic                   cap_on_acq,
  input  logic                   cap_release,
  input  logic                   rd_busy,
  input  logic                   rd_en,
  input  logic [13:0]            rd_symbol,
  input  logic [4:0]             rd_sample,
  output logic [7:0]             rd_data
);

  localparam int ROWS    = 9;
  localparam int COLUMNS = 10;
  localparam int DEPTH   = ROWS * 1024;

  // the last write still needs three tree stages and the EBR edge
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  // A handshake bit changes only this many local cycles after the last change
  // of any status bit of its side, which covers three 100 MHz cycles.
  localparam int CORE_HOLD = 3;
  localparam int ETH_HOLD  = 4;

  // Handshake toggles, done and release have no reset. They start at 0 at
  // configuration and are cleared only inside the handshake, so a reset of
  // one side never changes what the other side sees.
  /* verilator lint_off PROCASSINIT */
  logic core_request  = 1'b0;
  logic core_served   = 1'b0;
  logic core_complete = 1'b0;
  logic done_level    = 1'b0;

  logic eth_request   = 1'b0;
  logic eth_served    = 1'b0;
  logic eth_complete  = 1'b0;
  logic release_level = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // The handshake bits take a third flop, so that they arrive after a done or
  // release change made one hold earlier whatever the ratio of the two clocks.
  logic eth_request_seen;
  logic eth_served_seen;
  logic eth_complete_seen;
  logic release_seen;
  logic core_request_seen;
  logic core_served_seen;
  logic core_complete_seen;
  logic done_seen;

  cdc_sync #(.WIDTH(3), .STAGES(3)) eth_handshake_crossing (
    .clk (core_clk),
    .rst (core_rst),
    .d   ({eth_request, eth_served, eth_complete}),
    .q   ({eth_request_seen, eth_served_seen, eth_complete_seen})
  );

  cdc_sync release_crossing (
    .clk (core_clk),
    .rst (core_rst),
    .d   (release_level),
    .q   (release_seen)
  );

  cdc_sync #(.WIDTH(3), .STAGES(3)) core_handshake_crossing (
    .clk (eth_clk),
    .rst (eth_rst),
    .d   ({core_request, core_served, core_complete}),
    .q   ({core_request_seen, core_served_seen, core_complete_seen})
  );

  cdc_sync done_crossing (
    .clk (eth_clk),
    .rst (eth_rst),
    .d   (done_level),
    .q   (done_seen)
  );

  // core handshake
  logic       core_restart;
  logic [2:0] core_warmup;
  logic [1:0] core_since;
  logic       core_synced;
  logic       core_settled;
  logic       core_quiet;
  logic       core_running;
  logic       core_serve;
  logic       core_finish;
  logic       core_clear;
  logic       core_serve_step;
  logic       core_finish_step;
  logic       core_open_step;
  logic       core_toggle;
  logic       core_change;
  logic       freeze;
  logic       thaw;

  assign core_synced  = core_warmup[2];
  assign core_settled = core_since == 2'(CORE_HOLD);
  assign core_quiet   = core_request == core_complete && eth_served_seen == core_request &&
                        eth_request_seen == core_served && eth_complete_seen == core_served;
  assign core_running = core_synced && !core_restart && core_quiet;

  assign core_serve   = core_synced && eth_request_seen != core_served;
  assign core_finish  = core_synced && core_request != core_complete && eth_served_seen == core_request;
  assign core_clear   = core_serve || core_finish;

  assign core_serve_step  = core_settled && core_serve && !done_level;
  assign core_finish_step = core_settled && core_finish && !done_level && !core_serve_step;
  assign core_open_step   = core_settled && core_synced && core_restart && !core_serve_step && !core_finish_step;
  assign core_toggle      = core_open_step && core_request == core_complete && eth_served_seen == core_request;

  assign core_change = core_serve_step || core_finish_step || core_toggle ||
                       (core_clear && done_level) || freeze || thaw;

  always_ff @(posedge core_clk)
    if (core_serve_step)
      core_served <= eth_request_seen;
    else if (core_finish_step)
      core_complete <= core_request;
    else if (core_toggle)
      core_request <= !core_request;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      core_restart <= 1'b1;
      core_warmup  <= '0;
      core_since   <= '0;
    end else begin
      core_warmup <= {core_warmup[1:0], 1'b1};
      if (core_open_step)
        core_restart <= 1'b0;
      if (core_change)
        core_since <= 2'd1;
      else if (!core_settled)
        core_since <= core_since + 1'b1;
    end

  // core side
  typedef enum logic [2:0] {
    CORE_WAIT, CORE_RECORD, CORE_POST, CORE_DRAIN, CORE_DONE
  } core_state_t;

  core_state_t  core_state;
  logic [3:0]   write_row;
  logic [9:0]   write_word;
  logic [13:0]  recorded;
  logic [15:0]  remaining;
  logic [15:0]  post_used;
  logic         source_acq;
  logic [15:0]  number;
  logic [2:0]   drain_count;
  logic [60:0]  cdc_hold;

  logic [15:0]  post_setting;
  logic         post_zero;
  logic         post_one;
  logic         armed;
  logic         trigger;
  logic         write;

  // the count is registered so that the trigger decision stays short
  always_ff @(posedge core_clk) begin
    post_setting <= cfg_post;
    post_zero    <= cfg_post == 16'd0;
    post_one     <= cfg_post == 16'd1;
  end

  assign armed   = core_state == CORE_RECORD && core_running;
  assign trigger = armed && (trigger_start || (cfg_on_acq && det_valid));
  assign write   = sym_valid && ((armed && !(trigger && post_zero)) || core_state == CORE_POST);
  assign freeze  = core_state == CORE_DRAIN && drain_count == DRAIN_CYCLES && core_running;
  assign thaw    = core_state == CORE_DONE && core_running && release_seen;

  // Serving an eth request discards a capture in any state. A capture that
  // meets a handshake in its last cycles waits in CORE_DRAIN for the serve.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      core_state   <= CORE_WAIT;
      write_row    <= '0;
      write_word   <= '0;
      recorded     <= '0;
      remaining    <= '0;
      post_used    <= '0;
      source_acq   <= 1'b0;
      drain_count  <= '0;
      capture_done <= 1'b0;
    end else begin
      capture_done <= freeze;

      if (write) begin
        write_word <= write_word + 1'b1;
        if (write_word == 10'd1023)
          write_row <= (write_row == 4'(ROWS - 1)) ? '0 : write_row + 1'b1;
        if (recorded != 14'(DEPTH))
          recorded <= recorded + 1'b1;
      end

      if (core_serve) begin
        core_state  <= CORE_WAIT;
        drain_count <= '0;
      end else begin
        case (core_state)
          CORE_WAIT:
            if (core_running && !release_seen) begin
              core_state <= CORE_RECORD;
              recorded   <= '0;
            end

          CORE_RECORD:
            if (trigger) begin
              post_used  <= post_setting;
              source_acq <= !trigger_start;
              remaining  <= post_setting - 16'(write);
              if (post_zero || (post_one && write)) core_state <= CORE_DRAIN;
              else                                  core_state <= CORE_POST;
            end

          CORE_POST:
            if (sym_valid) begin
              remaining <= remaining - 1'b1;
              if (remaining == 16'd1)
                core_state <= CORE_DRAIN;
            end

          CORE_DRAIN:
            if (drain_count != DRAIN_CYCLES) begin
              drain_count <= drain_count + 1'b1;
            end else if (freeze) begin
              core_state  <= CORE_DONE;
              drain_count <= '0;
            end

          CORE_DONE:
            if (thaw)
              core_state <= CORE_WAIT;

          default: core_state <= CORE_WAIT;
        endcase
      end
    end

  // done and the capture fields it qualifies
  always_ff @(posedge core_clk)
    if (core_clear)  done_level <= 1'b0;
    else if (freeze) done_level <= 1'b1;
    else if (thaw)   done_level <= 1'b0;

  always_ff @(posedge core_clk)
    if (core_state == CORE_DRAIN)
      cdc_hold <= {number, post_used, recorded, source_acq, write_row, write_word};

  // captures are numbered from 0 after a core reset, like frames
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)          number <= '0;
    else if (capture_done) number <= number + 1'b1;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      trigger_done  <= 1'b0;
      trigger_error <= 1'b0;
    end else begin
      trigger_done  <= trigger_start;
      trigger_error <= trigger_start && !armed;
    end

  // write distribution, level one
  // The symbol is split by column at the first level, so each 16-bit column
  // travels only to its own nine block RAMs, which are placed side by side.
  // Every level is a plain register with no enable decode in front of it, and
  // the copies carry keep, because identical copies would otherwise be merged.
  logic [ROWS-1:0]        trunk_write;
  logic [9:0]             trunk_word;
  logic [SYMBOL_BITS-1:0] trunk_data;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      trunk_write <= '0;
    else
      for (int r = 0; r < ROWS; r++)
        trunk_write[r] <= write && write_row == 4'(r);

  always_ff @(posedge core_clk) begin
    trunk_word <= write_word;
    trunk_data <= sym;
  end

  // level two, one register set per column
  logic [COLUMNS-1:0][ROWS-1:0] column_write;
  logic [COLUMNS-1:0][9:0]      column_word;
  logic [COLUMNS-1:0][15:0]     column_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_write
    (* keep *)
    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) column_write[c] <= '0;
      else          column_write[c] <= trunk_write;

    (* keep *)
    always_ff @(posedge core_clk) begin
      column_word[c] <= trunk_word;
      column_data[c] <= trunk_data[16*c +: 16];
    end
  end

  // level three, one register set per block next to its DP16KD
  logic [COLUMNS-1:0][ROWS-1:0]       block_write;
  logic [COLUMNS-1:0][ROWS-1:0][9:0]  block_word;
  logic [COLUMNS-1:0][ROWS-1:0][15:0] block_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_block_column
    for (genvar r = 0; r < ROWS; r++) begin : g_block
      (* keep *)
      always_ff @(posedge core_clk or posedge core_rst)
        if (core_rst) block_write[c][r] <= 1'b0;
        else          block_write[c][r] <= column_write[c][r];

      (* keep *)
      always_ff @(posedge core_clk) begin
        block_word[c][r] <= column_word[c];
        block_data[c][r] <= column_data[c];
      end
    end
  end

  // eth handshake
  logic       eth_restart;
  logic [2:0] eth_warmup;
  logic [2:0] eth_since;
  logic       eth_synced;
  logic       eth_settled;
  logic       eth_quiet;
  logic       eth_running;
  logic       eth_serve;
  logic       eth_finish;
  logic       eth_clear;
  logic       eth_serve_step;
  logic       eth_finish_step;
  logic       eth_open_step;
  logic       eth_toggle;
  logic       eth_change;
  logic       release_raise;
  logic       release_drop;

  assign eth_synced  = eth_warmup[2];
  assign eth_settled = eth_since == 3'(ETH_HOLD);
  assign eth_quiet   = eth_request == eth_complete && core_served_seen == eth_request &&
                       core_request_seen == eth_served && core_complete_seen == eth_served;
  assign eth_running = eth_synced && !eth_restart && eth_quiet;

  // a capture datagram under way is finished before a core request is served
  assign eth_serve   = eth_synced && core_request_seen != eth_served && !rd_busy;
  assign eth_finish  = eth_synced && eth_request != eth_complete && core_served_seen == eth_request;
  assign eth_clear   = eth_serve || eth_finish;

  assign eth_serve_step  = eth_settled && eth_serve && !release_level;
  assign eth_finish_step = eth_settled && eth_finish && !release_level && !eth_serve_step;
  assign eth_open_step   = eth_settled && eth_synced && eth_restart && !eth_serve_step && !eth_finish_step;
  assign eth_toggle      = eth_open_step && eth_request == eth_complete && core_served_seen == eth_request;

  assign eth_change = eth_serve_step || eth_finish_step || eth_toggle ||
                      (eth_clear && release_level) || release_raise || release_drop;

  always_ff @(posedge eth_clk)
    if (eth_serve_step)
      eth_served <= core_request_seen;
    else if (eth_finish_step)
      eth_complete <= eth_request;
    else if (eth_toggle)
      eth_request <= !eth_request;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      eth_restart <= 1'b1;
      eth_warmup  <= '0;
      eth_since   <= '0;
    end else begin
      eth_warmup <= {eth_warmup[1:0], 1'b1};
      if (eth_open_step)
        eth_restart <= 1'b0;
      if (eth_change)
        eth_since <= 3'd1;
      else if (!eth_settled)
        eth_since <= eth_since + 1'b1;
    end

  // eth side
  typedef enum logic [1:0] {
    ETH_READY, ETH_VALID, ETH_RELEASED
  } eth_state_t;

  eth_state_t  eth_state;
  logic [60:0] cdc_capture;
  logic [3:0]  start_row;
  logic [9:0]  start_word;
  logic        readout_open;

  // the last packet may end while a core request waits, and still releases
  assign readout_open  = eth_state == ETH_READY && eth_running && done_seen;
  assign release_raise = eth_state == ETH_VALID && cap_release && !eth_clear;
  assign release_drop  = eth_state == ETH_RELEASED && eth_running && !done_seen;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst)
      eth_state <= ETH_READY;
    else if (eth_serve)
      eth_state <= ETH_READY;
    else if (readout_open)
      eth_state <= ETH_VALID;
    else if (release_raise)
      eth_state <= ETH_RELEASED;
    else if (release_drop)
      eth_state <= ETH_READY;

  always_ff @(posedge eth_clk)
    if (eth_clear)          release_level <= 1'b0;
    else if (release_raise) release_level <= 1'b1;
    else if (release_drop)  release_level <= 1'b0;

  // The copy carries no reset, because a packet that was under way at a
  // reset still addresses the memory through it.
  always_ff @(posedge eth_clk)
    if (readout_open)
      cdc_capture <= cdc_hold;

  assign cap_valid = eth_state == ETH_VALID && eth_running;
  assign {cap_number, cap_post, cap_recorded, cap_on_acq, start_row, start_word} = cdc_capture;

  // read pipeline, stage one: capture order to buffer position
  logic [14:0] read_sum;
  logic [13:0] read_position;
  logic [3:0]  read_column;
  logic        read_half;
  logic        read_enable;

  assign read_sum = {1'b0, start_row, start_word} + {1'b0, rd_symbol};

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      read_enable   <= 1'b0;
      read_position <= '0;
      read_column   <= '0;
      read_half     <= 1'b0;
    end else begin
      read_enable   <= rd_en;
      read_position <= (read_sum >= 15'(DEPTH)) ? 14'(read_sum - 15'(DEPTH)) : read_sum[13:0];
      read_column   <= rd_sample[4:1];
      read_half     <= rd_sample[0];
    end

  // stage two: one read address per column, and the selects that follow the data
  // Every column has its own copy of the address, of its column select and of
  // the row select, so that no read net fans out to all ten column regions.
  // The copies carry keep, because synthesis would merge them back into one.
  logic [COLUMNS-1:0][10:0]     column_address;
  logic [COLUMNS-1:0][3:0]      column_selected;
  logic [COLUMNS-1:0][3:0][3:0] select_row;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_read
    (* keep *)
    always_ff @(posedge eth_clk)
      if (read_enable)
        column_address[c] <= {read_position[9:0], read_half};

    (* keep *)
    always_ff @(posedge eth_clk) begin
      column_selected[c][0] <= read_column == 4'(c);
      select_row[c][0]      <= read_position[13:10];
      for (int i = 1; i < 4; i++) begin
        column_selected[c][i] <= column_selected[c][i-1];
        select_row[c][i]      <= select_row[c][i-1];
      end
    end
  end

  // memory array, one DP16KD per column and row, written 16 bits wide and read 8 bits wide
  logic [COLUMNS-1:0][ROWS-1:0][7:0] ram_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic [7:0] memory [2048];
      logic [7:0] read_latch;
      logic [7:0] read_near;

      always_ff @(posedge core_clk)
        if (block_write[c][r]) begin
          memory[{block_word[c][r], 1'b0}] <= block_data[c][r][7:0];
          memory[{block_word[c][r], 1'b1}] <= block_data[c][r][15:8];
        end

      // The EBR output register cannot be inferred, so two fabric stages
      // follow it and the first can be placed next to the block.
      always_ff @(posedge eth_clk) begin
        read_latch     <= memory[column_address[c]];
        read_near      <= read_latch;
        ram_data[c][r] <= read_near;
      end
    end
  end

  // row select per column, then the selected column
  // Each column passes its byte only when selected and 0 otherwise, so the
  // column select is an OR of the ten columns instead of a multiplexer decode.
  logic [COLUMNS-1:0][7:0] row_byte;
  logic [7:0]              column_byte_any;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_row_select
    always_ff @(posedge eth_clk)
      row_byte[c] <= column_selected[c][3] ? ram_data[c][select_row[c][3]] : 8'd0;
  end

  always_comb begin
    column_byte_any = '0;
    for (int c = 0; c < COLUMNS; c++)
      column_byte_any |= row_byte[c];
  end

  always_ff @(posedge eth_clk)
    rd_data <= column_byte_any;

`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */

  // handshake checks
  logic [3:0] core_status_last  = '0;
  logic       eth_request_last  = 1'b0;
  logic       release_seen_last = 1'b0;
  int         core_gap          = 1000;

  always @(posedge core_clk) begin
    if ({core_request, core_served, core_complete} != core_status_last[3:1]) begin
      assert (core_gap >= CORE_HOLD)
        else $error("core handshake bit changed %0d cycles after a status change", core_gap);
      assert (core_served == core_status_last[2] || core_served == eth_request_last)
        else $error("core served bit does not copy the eth request");
      assert (core_complete == core_status_last[1] || core_complete == core_request)
        else $error("core complete bit does not copy the core request");
    end
    if (core_running && release_seen && !release_seen_last)
      assert (core_state == CORE_DONE) else $error("capture release with no capture frozen");
    if (done_level)
      assert (core_state != CORE_RECORD && core_state != CORE_POST)
        else $error("capture recording while done is raised");
    if (write)
      assert (eth_state != ETH_VALID) else $error("capture recorded while eth reads it");

    if ({core_request, core_served, core_complete, done_level} != core_status_last)
      core_gap <= 1;
    else if (core_gap < 1000)
      core_gap <= core_gap + 1;
    core_status_last  <= {core_request, core_served, core_complete, done_level};
    eth_request_last  <= eth_request_seen;
    release_seen_last <= release_seen;
  end

  logic [3:0] eth_status_last   = '0;
  logic       core_request_last = 1'b0;
  logic       done_seen_last    = 1'b0;
  int         eth_gap           = 1000;

  always @(posedge eth_clk) begin
    if ({eth_request, eth_served, eth_complete} != eth_status_last[3:1]) begin
      assert (eth_gap >= ETH_HOLD)
        else $error("eth handshake bit changed %0d cycles after a status change", eth_gap);
      assert (eth_served == eth_status_last[2] || eth_served == core_request_last)
        else $error("eth served bit does not copy the core request");
      assert (eth_complete == eth_status_last[1] || eth_complete == eth_request)
        else $error("eth complete bit does not copy the eth request");
    end
    if (eth_running && done_seen && !done_seen_last)
      assert (eth_state == ETH_READY) else $error("capture done while a readout is open");
    if (eth_running && !done_seen && done_seen_last)
      assert (eth_state == ETH_RELEASED) else $error("capture done withdrawn during readout");

    if ({eth_request, eth_served, eth_complete, release_level} != eth_status_last)
      eth_gap <= 1;
    else if (eth_gap < 1000)
      eth_gap <= eth_gap + 1;
    eth_status_last   <= {eth_request, eth_served, eth_complete, release_level};
    core_request_last <= core_request_seen;
    done_seen_last    <= done_seen;
  end

  /* verilator lint_on PROCASSINIT */
`endif

endmodule
