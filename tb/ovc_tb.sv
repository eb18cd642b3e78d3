// Self-checking top-level testbench of the overlay corrector.
`timescale 1ns / 1ps

module ovc_tb;
  import ovc_tb_pkg::*;

  localparam int MAX_STREAM = 4 * MAX_FIGURES;
  localparam int MAX_RECORDS = 2 * MAX_STREAM;
  localparam int LATENCY_LIMIT = 36;
  localparam int STEADY_SKIP = 16;
  localparam int FILL_FIGURES = 1300;

  // CLOCKS, RESETS AND TEST CONTROLS
  real period_ns = 7.8125;
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // STREAM PORTS
  logic fig_valid = 1'b0;
  wire fig_ready;
  logic [127:0] fig_data = 128'd0;
  wire shot_valid;
  logic shot_ready = 1'b0;
  wire [95:0] shot_data;

  // AXI PORT
  wire axi_awvalid;
  wire axi_awready;
  wire [15:0] axi_awaddr;
  wire axi_wvalid;
  wire axi_wready;
  wire [31:0] axi_wdata;
  wire [3:0] axi_wstrb;
  wire axi_bvalid;
  wire axi_bready;
  wire [1:0] axi_bresp;
  wire axi_arvalid;
  wire axi_arready;
  wire [15:0] axi_araddr;
  wire axi_rvalid;
  wire axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq;

  ovc dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .fig_valid(fig_valid),
    .fig_ready(fig_ready),
    .fig_data(fig_data),
    .shot_valid(shot_valid),
    .shot_ready(shot_ready),
    .shot_data(shot_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ovc_tb_axi axi (
    .clk_axi(clk_axi),
    .clk_core(clk_core),
    .rst_n(rst_axi_n),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp)
  );

  // Both clocks change in one time step, so their rising edges stay aligned.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 7.8125;
    forever begin
      #(period_ns / 2.0);
      clk_core = !clk_core;
      if (clk_core)
        clk_axi = !clk_axi;
    end
  end

  // RESULTS
  string test_name = "";
  string case_name = "";
  int unsigned errors = 0;
  string first_error = "";
  bit finished = 1'b0;
  bit interrupts_checked = 1'b0;

  task automatic fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    $display("BENCH FAIL %s: %s at %0.1f ns", test_name, message, $realtime);
    $error("%s", message);
  endtask

  task automatic note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endtask

  // CASE DATA
  int figure_count = 0;
  int stream_count = 0;
  logic [31:0] case_config [0:7];
  logic [31:0] case_subfield [0:511];
  logic [31:0] case_coef [0:4095];
  logic [127:0] case_figures [0:MAX_FIGURES-1];
  logic [95:0] case_shots [0:MAX_SHOTS-1];
  logic [255:0] case_info [0:MAX_FIGURES-1];
  logic [31:0] case_status [0:MAX_FIGURES-1];
  logic [31:0] case_groups [0:MAX_FIGURES-1];
  logic [31:0] case_misses [0:MAX_FIGURES-1];
  bit listed_miss [0:MAX_FIGURES-1];
  int group_count = 0;
  int listed_misses_seen = 0;
  int shot_start [0:MAX_FIGURES-1];

  // A run may stream the case several times over, so stream positions map onto case figures.
  function automatic int case_figure(int position);
    return position % figure_count;
  endfunction

  function automatic logic [127:0] figure_word(int position);
    return case_figures[case_figure(position)];
  endfunction

  function automatic int shot_count(int position);
    return status_shots(case_status[case_figure(position)]);
  endfunction

  function automatic int outcome_of(int position);
    return status_outcome(case_status[case_figure(position)]);
  endfunction

  function automatic logic [95:0] expected_shot(int position, int word);
    return case_shots[shot_start[case_figure(position)] + word];
  endfunction
  bit subfield_used [0:255];
  bit set_used [0:255];
  int shot_total = 0;
  int tolerance = 1;
  logic [31:0] centre_x = 32'd0;
  logic [31:0] centre_y = 32'd0;

  // CYCLE COUNT
  // The count read at a rising edge of clk_core is that edge's number.
  longint cycle = 0;
  longint watchdog_cycles = 400000;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // STIMULUS STATE
  bit monitors_armed = 1'b0;
  int source_next = 0;
  int source_end = 0;
  int valid_percent = 100;
  bit source_taken = 1'b0;
  bit source_restart = 1'b0;
  int ready_percent = 100;
  bit expect_ready_low = 1'b0;
  int irq_enable_shadow = 0;

  // ACCEPTANCE RECORDS
  int record_count = 0;
  int rec_figure [0:MAX_RECORDS-1];
  int rec_epoch [0:MAX_RECORDS-1];
  longint rec_accept [0:MAX_RECORDS-1];
  real rec_time [0:MAX_RECORDS-1];
  longint rec_first [0:MAX_RECORDS-1];
  bit rec_first_marked [0:MAX_RECORDS-1];
  longint rec_end [0:MAX_RECORDS-1];
  bit rec_complete [0:MAX_RECORDS-1];
  bit rec_lost [0:MAX_RECORDS-1];
  int figure_record [0:MAX_STREAM-1];
  int epoch = 0;
  int epoch_first_record = 0;

  // OUTPUT CURSOR
  int cursor_figure = 0;
  int cursor_word = 0;
  longint shots_taken_epoch = 0;
  longint shots_compared = 0;
  longint figures_checked = 0;
  longint samples_checked = 0;
  int nonconvex_figures = 0;
  logic [95:0] figure_shots [0:MAX_FIGURE_SHOTS-1];

  // SHOT_READY LOW RUNS
  longint ready_low_from [$];
  longint ready_low_to [$];

  // RESET MODELS
  logic [1:0] core_sync = 2'b00;
  longint core_reset_edge = -1;
  longint core_release_edge = -1;
  bit core_in_reset = 1'b1;
  logic [1:0] axi_sync = 2'b00;
  longint axi_edge = 0;
  longint axi_reset_edge = -1;
  longint axi_release_edge = -1;
  bit axi_in_reset = 1'b1;
  int axi_resets = 0;

  // PROTOCOL STATE
  bit shot_previous_transfer = 1'b0;
  bit shot_previous_stall = 1'b0;
  logic [95:0] shot_held = 96'd0;
  longint last_accept_edge = -10;

  // CORE-SIDE MONITOR
  always @(posedge clk_core) begin
    longint edge_number;
    bit quiet;
    edge_number = cycle;
    quiet = (core_reset_edge >= 0 && edge_number >= core_reset_edge + 2) || (core_release_edge >= 0 && edge_number <= core_release_edge + 1 && edge_number >= core_release_edge);

    if (monitors_armed) begin
      if (!shot_ready)
        record_ready_low(edge_number);

      if ($isunknown(fig_ready) || $isunknown(shot_valid))
        fail("fig_ready or shot_valid unknown");
      if (shot_valid === 1'b1 && $isunknown(shot_data))
        fail("shot_data unknown while shot_valid is high");

      if (quiet && (fig_ready || shot_valid))
        fail($sformatf("fig_ready %0b, shot_valid %0b while the core is in reset", fig_ready, shot_valid));
      if (expect_ready_low && fig_ready)
        fail("fig_ready high while the core is disabled or testing its memories");
      if (fig_ready && last_accept_edge == edge_number - 1)
        fail("fig_ready high in the cycle after an acceptance");

      if (shot_previous_transfer && shot_valid)
        fail("shot_valid high in the cycle after a transfer");
      if (shot_previous_stall && !core_in_reset && !quiet) begin
        if (!shot_valid)
          fail("shot_valid dropped before the shot was taken");
        else if (shot_data !== shot_held)
          fail($sformatf("shot word changed from %024h to %024h while waiting", shot_held, shot_data));
      end

      if (fig_valid && fig_ready)
        accept_figure(edge_number);
      if (shot_valid && shot_ready)
        take_shot(shot_data, edge_number);
    end

    shot_previous_transfer = shot_valid && shot_ready;
    shot_previous_stall = shot_valid && !shot_ready;
    shot_held = shot_data;

    core_sync = {core_sync[0], rst_core_n};
    if (core_sync[1] == 1'b0 && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_reset_edge = edge_number;
      core_release_edge = -1;
    end
    else if (core_sync[1] == 1'b1 && core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_edge = edge_number;
      core_reset_edge = -1;
      if (monitors_armed)
        restart_epoch();
    end
  end

  // AXI-SIDE MONITOR
  always @(posedge clk_axi) begin
    bit quiet;
    quiet = (axi_reset_edge >= 0 && axi_edge >= axi_reset_edge + 2) || (axi_release_edge >= 0 && axi_edge <= axi_release_edge + 1 && axi_edge >= axi_release_edge);
    if (monitors_armed) begin
      if (quiet && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail("AXI ready or valid high while the AXI port is in reset");
      if (!axi_in_reset && !quiet && irq_enable_shadow == 0 && irq !== 1'b0)
        fail("irq high with every interrupt disabled");
    end
    axi_sync = {axi_sync[0], rst_axi_n};
    if (axi_sync[1] == 1'b0 && !axi_in_reset) begin
      axi_in_reset = 1'b1;
      axi_reset_edge = axi_edge;
      axi_release_edge = -1;
      irq_enable_shadow = 0;
    end
    else if (axi_sync[1] == 1'b1 && axi_in_reset) begin
      axi_in_reset = 1'b0;
      axi_release_edge = axi_edge;
      axi_reset_edge = -1;
    end
    axi_edge++;
  end

  // SHOT STALL MODEL
  // The core flag is high for the two core cycles after each stalled edge. A stall at the edge at which
  // the core reset acts, or at the edge before, may be lost, so the model then allows a set bit as well.
  logic [1:0] stall_core_sync = 2'b00;
  logic [1:0] stall_axi_sync = 2'b00;
  logic stall_previous = 1'b0;
  logic stall_flag_model = 1'b0;
  int stall_lost = 0;
  int stall_lost_seen = 0;
  bit stall_status_model = 1'b0;
  bit stall_status_maybe = 1'b0;
  longint stall_status_changes = 0;
  longint stall_edges = 0;
  longint stall_axi_edges = 0;
  longint last_stall_edge = -1;
  longint stall_clear_edge = -1;

  always @(posedge clk_core) begin
    bit stall;
    bit in_reset;
    bit reset_next;
    in_reset = stall_core_sync[0] !== 1'b1;
    stall = shot_valid === 1'b1 && shot_ready === 1'b0 && !in_reset;
    reset_next = rst_core_n !== 1'b1 && !in_reset;
    stall_core_sync <= {stall_core_sync[0], rst_core_n};
    if (stall) begin
      stall_edges++;
      last_stall_edge = cycle;
    end
    if (in_reset) begin
      stall_previous <= 1'b0;
      stall_flag_model <= 1'b0;
    end
    else begin
      stall_previous <= stall && !reset_next;
      stall_flag_model <= stall_previous || (stall && !reset_next);
    end
    if (stall && (in_reset || reset_next))
      stall_lost <= stall_lost + 1;
  end

  always @(posedge clk_axi) begin
    bit clear;
    bit status_next;
    bit maybe_next;
    clear = axi_awvalid && axi_awready && axi_wvalid && axi_wready && axi_awaddr[15:2] == REG_IRQ_STATUS[15:2] && axi_wstrb[0] && axi_wdata[IRQ_SHOT_STALL];
    if (clear)
      stall_clear_edge = cycle;
    if (shot_valid === 1'b1 && shot_ready === 1'b0)
      stall_axi_edges++;
    if (stall_axi_sync !== 2'b11) begin
      status_next = 1'b0;
      maybe_next = 1'b0;
    end
    else begin
      status_next = (stall_status_model && !clear) || stall_flag_model;
      maybe_next = (stall_status_maybe && !clear) || stall_lost != stall_lost_seen;
    end
    stall_lost_seen = stall_lost;
    stall_axi_sync <= {stall_axi_sync[0], rst_axi_n};
    if (status_next != stall_status_model || maybe_next != stall_status_maybe)
      stall_status_changes++;
    stall_status_model <= status_next;
    stall_status_maybe <= maybe_next;
  end

  task automatic record_ready_low(longint edge_number);
    int last;
    last = ready_low_to.size() - 1;
    if (last >= 0 && ready_low_to[last] == edge_number - 1)
      ready_low_to[last] = edge_number;
    else begin
      ready_low_from.push_back(edge_number);
      ready_low_to.push_back(edge_number);
    end
  endtask

  function automatic bit ready_low_between(longint from_edge, longint to_edge);
    int low;
    int high;
    int middle;
    low = 0;
    high = ready_low_to.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (ready_low_to[middle] < from_edge)
        low = middle + 1;
      else
        high = middle;
    end
    if (low >= ready_low_to.size())
      return 1'b0;
    return ready_low_from[low] <= to_edge;
  endfunction

  // FIGURE SOURCE
  always @(negedge clk_core) begin
    if (source_restart) begin
      source_restart = 1'b0;
      source_taken = 1'b1;
    end
    if (fig_valid && !source_taken) begin
      fig_valid = 1'b1;
    end
    else begin
      source_taken = 1'b0;
      if (monitors_armed && source_next < source_end && $urandom_range(1, 100) <= valid_percent) begin
        fig_valid = 1'b1;
        fig_data = figure_word(source_next);
      end
      else begin
        fig_valid = 1'b0;
        fig_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // SHOT SINK
  // A directed stall starts at the next edge that finds a shot offered, at an AXI edge (phase 1), between two
  // (phase 0) or at either (-1). A held stall ends one to three edges before a write to IRQ_STATUS is taken.
  int stall_request = 0;
  int stall_phase = -1;
  int stall_left = 0;
  int release_step = 0;

  always @(negedge clk_core) begin
    if (stall_request > 0 && shot_valid === 1'b1 && (stall_phase < 0 || stall_phase == !clk_axi)) begin
      stall_left = stall_request;
      stall_request = 0;
    end
    if (stall_left > 0) begin
      shot_ready = 1'b0;
      stall_left--;
    end
    else if (release_step > 0) begin
      shot_ready = 1'b0;
      if (axi_awaddr[15:2] == REG_IRQ_STATUS[15:2] && axi_awvalid) begin
        if ((release_step == 3 && !axi_awready && !clk_axi) || (release_step == 2 && axi_awready && clk_axi) || (release_step == 1 && axi_awready && !clk_axi)) begin
          release_step = 0;
          shot_ready = 1'b1;
        end
      end
    end
    else if (ready_percent >= 100)
      shot_ready = 1'b1;
    else if (ready_percent <= 0)
      shot_ready = 1'b0;
    else
      shot_ready = ($urandom_range(1, 100) <= ready_percent);
  end

  task automatic accept_figure(longint edge_number);
    int figure;
    figure = source_next;
    source_taken = 1'b1;
    last_accept_edge = edge_number;
    if (figure >= stream_count || figure >= source_end) begin
      fail("figure accepted beyond the offered stream");
      return;
    end
    if (record_count >= MAX_RECORDS) begin
      fail("too many acceptances for the record table");
      return;
    end
    if ($isunknown(fig_data) || fig_data !== figure_word(figure))
      fail($sformatf("fig_data of figure %0d not held while offered", figure));
    rec_figure[record_count] = figure;
    rec_epoch[record_count] = epoch;
    rec_accept[record_count] = edge_number;
    rec_time[record_count] = $realtime;
    rec_first[record_count] = -1;
    rec_first_marked[record_count] = 1'b0;
    rec_end[record_count] = -1;
    rec_complete[record_count] = 1'b0;
    rec_lost[record_count] = 1'b0;
    figure_record[figure] = record_count;
    record_count++;
    source_next++;
  endtask

  task automatic take_shot(logic [95:0] shot, longint edge_number);
    int figure;
    int record;
    int shots;
    logic [95:0] expected;
    shots_taken_epoch++;
    while (cursor_figure < source_next && shot_count(cursor_figure) == 0) begin
      rec_end[figure_record[cursor_figure]] = edge_number;
      rec_complete[figure_record[cursor_figure]] = 1'b1;
      cursor_figure++;
    end
    if (cursor_figure >= source_next) begin
      fail($sformatf("shot %024h taken with no shot outstanding (next figure %0d)", shot, cursor_figure));
      return;
    end
    figure = cursor_figure;
    record = figure_record[figure];
    shots = shot_count(figure);
    expected = expected_shot(figure, cursor_word);
    if (shot !== expected)
      fail($sformatf("figure %0d shot %0d of %0d (word %0d of shots.hex): got %024h, expected %024h", case_figure(figure), cursor_word, shots, shot_start[case_figure(figure)] + cursor_word, shot, expected));
    shots_compared++;
    if (cursor_word >= MAX_FIGURE_SHOTS) begin
      fail($sformatf("figure %0d gives more than %0d shots, beyond the bench's buffer", figure, MAX_FIGURE_SHOTS));
      return;
    end
    figure_shots[cursor_word] = shot;
    if (cursor_word == 0) begin
      rec_first[record] = edge_number;
      rec_first_marked[record] = shot_first(shot);
    end
    cursor_word++;
    if (cursor_word == shots) begin
      check_figure(figure, shots);
      rec_end[record] = edge_number;
      rec_complete[record] = 1'b1;
      cursor_figure++;
      cursor_word = 0;
    end
  endtask

  // A core reset loses every figure still in the block, so the stream starts again at the
  // first figure that had not given all its shots.
  task automatic restart_epoch();
    for (int record = epoch_first_record; record < record_count; record++)
      if (!rec_complete[record])
        rec_lost[record] = 1'b1;
    epoch++;
    epoch_first_record = record_count;
    cursor_word = 0;
    source_next = cursor_figure;
    source_restart = 1'b1;
    shots_taken_epoch = 0;
    last_accept_edge = -10;
  endtask

  // INDEPENDENT SHOT CHECK
  int geometry_figure = 0;
  bit geometry_failed = 1'b0;
  int sorted_shot [0:MAX_FIGURE_SHOTS-1];
  longint sorted_bottom [0:MAX_FIGURE_SHOTS-1];
  int sorted_count = 0;
  longint tallest_shot = 0;

  // Shots of the figure that contain the point, found among those whose bottom lies within
  // the tallest shot's height below it.
  function automatic int covering_shots(longint px, longint py);
    int low;
    int high;
    int count;
    low = 0;
    high = sorted_count;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (sorted_bottom[middle] <= py - tallest_shot)
        low = middle + 1;
      else
        high = middle;
    end
    count = 0;
    for (int index = low; index < sorted_count && sorted_bottom[index] <= py; index++)
      if (shot_contains(figure_shots[sorted_shot[index]], px, py))
        count++;
    return count;
  endfunction

  // A figure that the case lists as a tolerance miss of the model is reported, not failed.
  task automatic geometry_fail(string message);
    if (listed_miss[case_figure(geometry_figure)]) begin
      if (!geometry_failed)
        $display("LISTED MISS %s", message);
    end
    else
      fail(message);
    geometry_failed = 1'b1;
  endtask

  task automatic check_figure(int figure, int count);
    logic [255:0] info;
    logic [127:0] word;
    longint x [4];
    longint y [4];
    longint margin;
    longint left_margin;
    longint right_margin;
    bit convex;
    bit row_mode;
    longint area_sum;
    longint area_slack;
    longint keys [$];
    string where;
    info = case_info[case_figure(figure)];
    word = figure_word(figure);
    geometry_figure = figure;
    geometry_failed = 1'b0;
    margin = tolerance + 1;
    for (int vertex = 0; vertex < 4; vertex++) begin
      x[vertex] = info_x(info, vertex);
      y[vertex] = info_y(info, vertex);
    end
    convex = quad_convex(x, y);
    row_mode = quad_row_mode(x, y, tolerance);
    left_margin = side_margin(x[2] - x[0], y[2] - y[0], row_mode, tolerance);
    right_margin = side_margin(x[3] - x[1], y[3] - y[1], row_mode, tolerance);
    if (!convex)
      nonconvex_figures++;
    figures_checked++;
    area_sum = 0;
    for (int index = 0; index < count; index++) begin
      logic [95:0] shot;
      longint corner_x [4];
      longint corner_y [4];
      shot = figure_shots[index];
      where = $sformatf("figure %0d shot %0d (%024h)", figure, index, shot);
      if (shot[95:94] != 2'd0)
        fail({where, ": reserved bits set"});
      if (shot_first(shot) && index != 0)
        fail({where, ": first-shot marker after the first word"});
      if (shot_last(shot) != (index == count - 1))
        fail({where, ": last-shot marker wrong"});
      if (shot_end_marker(shot)) begin
        if (index != count - 1 || shot[79:0] != 80'd0 || shot[92:84] != 9'd0)
          fail({where, ": end marker not a bare last word"});
        continue;
      end
      if (shot[81:80] == 2'd3 || shot[83:82] == 2'd3)
        fail({where, ": undefined side code"});
      if (status_mode(case_status[case_figure(figure)]) == 1 && shot[83:80] != 4'd0)
        fail({where, ": sloped side in grid mode"});
      if (shot[91:84] != fig_dose(word))
        fail({where, ": dose differs from the figure's"});
      if (shot_height(shot) < 1)
        fail({where, ": zero height"});
      if (shot_top_width(shot) < 0 || shot_width(shot) + shot_top_width(shot) <= 0)
        fail({where, ": negative or zero width"});
      corner_x[0] = shot_x(shot);
      corner_y[0] = shot_y(shot);
      corner_x[1] = shot_x(shot) + shot_width(shot);
      corner_y[1] = shot_y(shot);
      corner_x[2] = shot_left_at(shot, shot_y(shot) + shot_height(shot));
      corner_y[2] = shot_y(shot) + shot_height(shot);
      corner_x[3] = shot_right_at(shot, shot_y(shot) + shot_height(shot));
      corner_y[3] = corner_y[2];
      for (int corner = 0; corner < 4; corner++) begin
        if (!point_near_quad(x, y, corner_x[corner], corner_y[corner], 2 * margin, convex) || !point_within_edges(x, y, corner_x[corner], corner_y[corner], margin, left_margin, right_margin))
          geometry_fail($sformatf("%s: corner (%0d, %0d) beyond %0d steps of an edge line or %0d steps of the corrected polygon (%0d,%0d) (%0d,%0d) (%0d,%0d) (%0d,%0d)", where, corner_x[corner], corner_y[corner], margin, 2 * margin, x[0], y[0], x[1], y[1], x[2], y[2], x[3], y[3]));
      end
      area_sum += shot_area2(shot);
      keys.push_back(((shot_y(shot) + 64'sd8388608) <<< 16) | longint'(index));
    end

    // no overlap
    keys.sort();
    sorted_count = keys.size();
    tallest_shot = 1;
    foreach (keys[index]) begin
      sorted_shot[index] = int'(keys[index] & 64'hFFFF);
      sorted_bottom[index] = shot_y(figure_shots[sorted_shot[index]]);
      if (shot_height(figure_shots[sorted_shot[index]]) > tallest_shot)
        tallest_shot = shot_height(figure_shots[sorted_shot[index]]);
    end
    for (int a = 0; a < keys.size(); a++) begin
      logic [95:0] lower;
      lower = figure_shots[keys[a] & 64'hFFFF];
      for (int b = a + 1; b < keys.size(); b++) begin
        logic [95:0] upper;
        upper = figure_shots[keys[b] & 64'hFFFF];
        if (shot_y(upper) >= shot_y(lower) + shot_height(lower))
          break;
        if (shots_overlap(lower, upper))
          geometry_fail($sformatf("figure %0d: shots %024h and %024h overlap", figure, lower, upper));
      end
    end

    // area against the polygon
    area_slack = 2 * (margin * quad_outline(x, y) + 4 * margin * margin);
    if (abs64(area_sum - quad_area2(x, y)) > area_slack)
      geometry_fail($sformatf("figure %0d: shots cover %0d half-steps squared, polygon %0d, allowed difference %0d", figure, area_sum, quad_area2(x, y), area_slack));

    // coverage beside every shot edge
    for (int index = 0; index < sorted_count; index++) begin
      logic [95:0] shot;
      longint bottom;
      longint top;
      shot = figure_shots[sorted_shot[index]];
      bottom = shot_y(shot);
      top = shot_y(shot) + shot_height(shot);
      for (int quarter = 1; quarter < 4; quarter++) begin
        longint probe_x [4];
        longint probe_y [4];
        longint level;
        level = bottom + (top - bottom) * quarter / 4;
        probe_x[0] = shot_left_at(shot, bottom) + (shot_right_at(shot, bottom) - shot_left_at(shot, bottom)) * quarter / 4;
        probe_y[0] = bottom - 1;
        probe_x[1] = shot_left_at(shot, top) + (shot_right_at(shot, top) - shot_left_at(shot, top)) * quarter / 4;
        probe_y[1] = top;
        probe_x[2] = shot_left_at(shot, level) - 1;
        probe_y[2] = level;
        probe_x[3] = shot_right_at(shot, level);
        probe_y[3] = level;
        for (int probe = 0; probe < 4; probe++) begin
          int covering;
          if (!point_deep_in_quad(x, y, probe_x[probe], probe_y[probe], margin + 1))
            continue;
          covering = covering_shots(probe_x[probe], probe_y[probe]);
          samples_checked++;
          if (covering != 1)
            geometry_fail($sformatf("figure %0d: point (%0d, %0d) next to shot %024h covered by %0d shots", figure, probe_x[probe], probe_y[probe], shot, covering));
        end
      end
    end

    // coverage of inner sample points
    for (int row = 1; row < 8; row++) begin
      longint bottom;
      longint top;
      longint py;
      longint left;
      longint right;
      bottom = (y[0] > y[1]) ? y[0] : y[1];
      top = (y[2] < y[3]) ? y[2] : y[3];
      py = bottom + (top - bottom) * row / 8;
      if (y[2] == y[0] || y[3] == y[1])
        break;
      left = x[0] + (x[2] - x[0]) * (py - y[0]) / (y[2] - y[0]);
      right = x[1] + (x[3] - x[1]) * (py - y[1]) / (y[3] - y[1]);
      for (int column = 1; column < 8; column++) begin
        longint px;
        int covering;
        px = left + (right - left) * column / 8;
        if (!point_deep_in_quad(x, y, px, py, margin + 1))
          continue;
        covering = covering_shots(px, py);
        samples_checked++;
        if (covering != 1)
          geometry_fail($sformatf("figure %0d: point (%0d, %0d) inside the polygon covered by %0d shots", figure, px, py, covering));
      end
    end
    if (listed_miss[case_figure(figure)]) begin
      if (geometry_failed)
        listed_misses_seen++;
      else
        note($sformatf("figure %0d is listed as a tolerance miss but passes the polygon check", figure));
    end
  endtask

  // CASE LOADING
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Reads an optional list of hex words and returns how many it held.
  function automatic int read_word_list(string path, ref logic [31:0] words [0:MAX_FIGURES-1]);
    int handle;
    int count;
    string line;
    logic [31:0] value;
    count = 0;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    while (!$feof(handle) && count < MAX_FIGURES) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1) begin
        words[count] = value;
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic load_case(string name);
    string folder;
    string files [7];
    int shots_sum;
    int format_errors;
    int range_errors;
    folder = {"tests/cases/", name, "/"};
    files = '{"config.hex", "subfield.hex", "coef.hex", "figures.hex", "shots.hex", "figinfo.hex", "figstatus.hex"};
    foreach (files[index])
      if (!file_exists({folder, files[index]})) begin
        fail({"missing test vector file ", folder, files[index]});
        finish_run();
      end
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "subfield.hex"}, case_subfield);
    $readmemh({folder, "coef.hex"}, case_coef);
    figure_count = int'(case_config[3]);
    shot_total = int'(case_config[4]);
    tolerance = int'(case_config[0]);
    centre_x = case_config[1];
    centre_y = case_config[2];
    if (figure_count < 1 || figure_count > MAX_FIGURES || shot_total > MAX_SHOTS || tolerance < 1 || tolerance > 1023) begin
      fail($sformatf("case %s: %0d figures, %0d shots, tolerance %0d out of the bench's range", name, figure_count, shot_total, tolerance));
      finish_run();
    end
    $readmemh({folder, "figures.hex"}, case_figures, 0, figure_count - 1);
    $readmemh({folder, "figinfo.hex"}, case_info, 0, figure_count - 1);
    $readmemh({folder, "figstatus.hex"}, case_status, 0, figure_count - 1);
    group_count = read_word_list({folder, "groups.hex"}, case_groups);
    for (int figure = 0; figure < figure_count; figure++)
      listed_miss[figure] = 1'b0;
    for (int index = 0; index < read_word_list({folder, "misses.hex"}, case_misses); index++)
      if (case_misses[index] < figure_count)
        listed_miss[case_misses[index]] = 1'b1;
    if (shot_total > 0)
      $readmemh({folder, "shots.hex"}, case_shots, 0, shot_total - 1);

    shots_sum = 0;
    format_errors = 0;
    range_errors = 0;
    foreach (subfield_used[index]) begin
      subfield_used[index] = 1'b0;
      set_used[index] = 1'b0;
    end
    for (int figure = 0; figure < figure_count; figure++) begin
      shot_start[figure] = shots_sum;
      shots_sum += shot_count(figure);
      subfield_used[fig_subfield(case_figures[figure])] = 1'b1;
      if (outcome_of(figure) == OUTCOME_FORMAT)
        format_errors++;
      if (outcome_of(figure) == OUTCOME_RANGE || outcome_of(figure) == OUTCOME_FOLDED)
        range_errors++;
      figure_record[figure] = 0;
    end
    for (int entry = 0; entry < 256; entry++)
      if (subfield_used[entry])
        set_used[case_subfield[2 * entry + 1][27:20]] = 1'b1;
    if (shots_sum != shot_total)
      fail($sformatf("case %s: figure records give %0d shots, the configuration %0d", name, shots_sum, shot_total));
    if (format_errors != int'(case_config[5]) || range_errors != int'(case_config[6]))
      fail($sformatf("case %s: figure records give %0d format and %0d range errors, the configuration %0d and %0d", name, format_errors, range_errors, case_config[5], case_config[6]));
    check_case_model();
    stream_count = figure_count;
    note($sformatf("case %s: %0d figures, %0d shots, tolerance %0d, centre (0x%05h, 0x%05h)", name, figure_count, shot_total, tolerance, centre_x, centre_y));
  endtask

  // Each figure record must agree with the bench's own correction and error checks.
  task automatic check_case_model();
    for (int figure = 0; figure < figure_count; figure++) begin
      logic [127:0] word;
      logic [255:0] info;
      int entry;
      logic [511:0] row;
      longint origin_x;
      longint origin_y;
      bit outside;
      bit too_far;
      longint px [4];
      longint py [4];
      int outcome;
      int expected;
      word = case_figures[figure];
      info = case_info[figure];
      outcome = outcome_of(figure);
      entry = fig_subfield(word);
      if (info_outcome(info) != outcome)
        fail($sformatf("case: figure %0d outcome %0d in its vertex record and %0d in its status", figure, info_outcome(info), outcome));
      origin_x = longint'(case_subfield[2 * entry][19:0]);
      origin_y = longint'(case_subfield[2 * entry + 1][19:0]);
      for (int part = 0; part < 16; part++)
        row[32 * part +: 32] = case_coef[16 * int'(case_subfield[2 * entry + 1][27:20]) + part];
      outside = 1'b0;
      too_far = 1'b0;
      for (int vertex = 0; vertex < 4; vertex++) begin
        longint field_x;
        longint field_y;
        longint offset_x;
        longint offset_y;
        longint u;
        longint v;
        field_x = origin_x + fig_vertex_x(word, vertex);
        field_y = origin_y + fig_vertex_y(word, vertex);
        if (field_x > FIELD_SIZE || field_y > FIELD_SIZE)
          outside = 1'b1;
        offset_x = field_x - longint'(centre_x);
        offset_y = field_y - longint'(centre_y);
        u = clamp17(offset_x >>> 2);
        v = clamp17(offset_y >>> 2);
        px[vertex] = corrected_axis(row, 0, offset_x, u, v);
        py[vertex] = corrected_axis(row, 10, offset_y, u, v);
        if (px[vertex] < -64'sd8388608 || px[vertex] > 64'sd8388607 || py[vertex] < -64'sd8388608 || py[vertex] > 64'sd8388607)
          too_far = 1'b1;
      end
      expected = OUTCOME_SHOTS;
      if (fig_order_error(word))
        expected = OUTCOME_FORMAT;
      else if (fig_zero_area(word))
        expected = OUTCOME_ZERO_AREA;
      else if (fig_run_error(word))
        expected = OUTCOME_FORMAT;
      else if (outside || too_far)
        expected = OUTCOME_RANGE;
      else if (py[2] - py[0] <= 0 || py[3] - py[1] <= 0 || px[1] - px[0] < 0 || px[3] - px[2] < 0)
        expected = OUTCOME_FOLDED;
      if (outcome != expected) begin
        fail($sformatf("case: figure %0d has outcome %0d by the specification, its record %0d", figure, expected, outcome));
        continue;
      end
      if (outcome != OUTCOME_SHOTS && outcome != OUTCOME_FOLDED)
        continue;
      for (int vertex = 0; vertex < 4; vertex++)
        if (info_x(info, vertex) != px[vertex] || info_y(info, vertex) != py[vertex])
          fail($sformatf("case: figure %0d vertex %0d corrected to (%0d, %0d), record (%0d, %0d)", figure, vertex, px[vertex], py[vertex], info_x(info, vertex), info_y(info, vertex)));
      if (outcome == OUTCOME_SHOTS && shot_count(figure) == 0)
        fail($sformatf("case: figure %0d gives shots but its record lists none", figure));
      if (outcome != OUTCOME_SHOTS && shot_count(figure) != 0)
        fail($sformatf("case: figure %0d is dropped but its record lists shots", figure));
    end
  endtask

  function automatic logic [127:0] figure_of(int subfield, int shape, int y_bottom, int y_top, int x_bottom_left, int x_bottom_right, int x_top_left, int x_top_right, logic [7:0] dose);
    return {10'd0, 2'b00, 4'(shape), dose, 8'(subfield), 16'(x_top_right), 16'(x_top_left), 16'(x_bottom_right), 16'(x_bottom_left), 16'(y_top), 16'(y_bottom)};
  endfunction

  function automatic void corrected_vertices(logic [127:0] word, output longint x [4], output longint y [4]);
    int entry;
    logic [511:0] row;
    entry = fig_subfield(word);
    for (int part = 0; part < 16; part++)
      row[32 * part +: 32] = case_coef[16 * int'(case_subfield[2 * entry + 1][27:20]) + part];
    for (int vertex = 0; vertex < 4; vertex++) begin
      longint offset_x;
      longint offset_y;
      longint u;
      longint v;
      offset_x = longint'(case_subfield[2 * entry][19:0]) + fig_vertex_x(word, vertex) - longint'(centre_x);
      offset_y = longint'(case_subfield[2 * entry + 1][19:0]) + fig_vertex_y(word, vertex) - longint'(centre_y);
      u = clamp17(offset_x >>> 2);
      v = clamp17(offset_y >>> 2);
      x[vertex] = corrected_axis(row, 0, offset_x, u, v);
      y[vertex] = corrected_axis(row, 10, offset_y, u, v);
    end
  endfunction

  // Adds a figure to the end of the case, with its record taken from the bench's own correction and cut.
  task automatic append_figure(logic [127:0] word);
    longint x [4];
    longint y [4];
    logic [95:0] shots [$];
    logic [255:0] info;
    int mode;
    if (figure_count >= MAX_FIGURES || stream_count != figure_count) begin
      fail("no room to add a figure to the case");
      return;
    end
    if (fig_order_error(word) || fig_zero_area(word) || fig_run_error(word)) begin
      fail($sformatf("added figure %032h gives no shots", word));
      return;
    end
    corrected_vertices(word, x, y);
    mode = cut_snapped(x, y, tolerance, fig_dose(word), shots);
    if (mode < 0 || shot_total + shots.size() > MAX_SHOTS) begin
      fail($sformatf("added figure %032h cannot be cut by the bench", word));
      return;
    end
    info = 256'd0;
    for (int vertex = 0; vertex < 4; vertex++) begin
      info[64 * vertex +: 25] = x[vertex][24:0];
      info[64 * vertex + 32 +: 25] = y[vertex][24:0];
    end
    info[255:252] = 4'(OUTCOME_SHOTS);
    case_figures[figure_count] = word;
    case_info[figure_count] = info;
    case_status[figure_count] = {4'(OUTCOME_SHOTS), 16'(shots.size()), 4'(mode), 8'd0};
    shot_start[figure_count] = shot_total;
    foreach (shots[index])
      case_shots[shot_total + index] = shots[index];
    shot_total += shots.size();
    listed_miss[figure_count] = 1'b0;
    subfield_used[fig_subfield(word)] = 1'b1;
    figure_count++;
    stream_count = figure_count;
  endtask

  // REGISTER ACCESS
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    axi.read(address, data);
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string context_text);
    logic [31:0] status;
    axi.read(REG_STATUS, status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h under mask 0x%02h", context_text, status, expected, mask));
  endtask

  // Bit 3 is held to the model unless the model changed while the read was under way.
  task automatic check_stall_bit(string context_text, output logic [31:0] data);
    longint changes;
    changes = stall_status_changes;
    axi.read(REG_IRQ_STATUS, data);
    if ((data & ~IRQ_DEFINED) != 0)
      fail($sformatf("%s: IRQ_STATUS reads 0x%08h, undefined bits set", context_text, data));
    if (changes == stall_status_changes && data[IRQ_SHOT_STALL] !== stall_status_model && !(stall_status_maybe && data[IRQ_SHOT_STALL] === 1'b1))
      fail($sformatf("%s: IRQ_STATUS shot stall bit %0b, expected %0b (last stalled edge %0d, last clear taken at edge %0d)", context_text, data[IRQ_SHOT_STALL], stall_status_model, last_stall_edge, stall_clear_edge));
  endtask

  task automatic expect_stall_bit(bit expected, string context_text);
    logic [31:0] data;
    if (stall_status_model != expected || (stall_status_maybe && !expected))
      fail($sformatf("%s: the shot stall model holds %0b (%s), the step expects %0b", context_text, stall_status_model, stall_status_maybe ? "or 1" : "exactly", expected));
    check_stall_bit(context_text, data);
    if (data[IRQ_SHOT_STALL] !== expected)
      fail($sformatf("%s: IRQ_STATUS shot stall bit %0b, expected %0b", context_text, data[IRQ_SHOT_STALL], expected));
  endtask

  task automatic expect_irq(logic expected, string context_text);
    wait_cycles(4);
    if (irq !== expected)
      fail($sformatf("%s: irq %0b, expected %0b", context_text, irq, expected));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_empty(int limit_cycles, string context_text);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      axi.read(REG_STATUS, status);
      if (status[ST_EMPTY])
        break;
      if (cycle - start > limit_cycles) begin
        fail({context_text, ": data path not empty in time"});
        break;
      end
      wait_cycles(16);
    end
  endtask

  // Waits until every accepted figure has given all its shots and the block reports empty.
  task automatic wait_drained(string context_text);
    longint start;
    start = cycle;
    while (outstanding_words() > 0) begin
      if (cycle - start > 200000) begin
        fail($sformatf("%s: %0d shot words still missing", context_text, outstanding_words()));
        return;
      end
      wait_cycles(8);
    end
    wait_empty(20000, context_text);
  endtask

  function automatic longint outstanding_words();
    longint words;
    words = -cursor_word;
    for (int figure = cursor_figure; figure < source_next; figure++)
      words += shot_count(figure);
    return words;
  endfunction

  task automatic wait_accepted(int count, int limit_cycles, string context_text);
    longint start;
    start = cycle;
    while (source_next < count) begin
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d of %0d figures accepted in time", context_text, source_next, count));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // TABLE LOADING
  task automatic load_tables();
    for (int entry = 0; entry < 256; entry++)
      if (subfield_used[entry] || case_subfield[2 * entry] != 0 || case_subfield[2 * entry + 1] != 0) begin
        axi.write(SUBFIELD_BASE + 16'(8 * entry), case_subfield[2 * entry]);
        axi.write(SUBFIELD_BASE + 16'(8 * entry + 4), case_subfield[2 * entry + 1]);
      end
    for (int set = 0; set < 256; set++)
      if (set_used[set] || set_nonzero(set))
        for (int part = 0; part < 16; part++)
          axi.write(COEF_BASE + 16'(64 * set + 4 * part), case_coef[16 * set + part]);
  endtask

  function automatic bit set_nonzero(int set);
    for (int part = 0; part < 16; part++)
      if (case_coef[16 * set + part] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_tables(string context_text);
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    for (int entry = 0; entry < 256; entry++)
      if (subfield_used[entry])
        for (int part = 0; part < 2; part++) begin
          axi.read(SUBFIELD_BASE + 16'(8 * entry + 4 * part), data);
          if (data !== case_subfield[2 * entry + part]) begin
            if (mismatches < 4)
              fail($sformatf("%s: subfield entry %0d word %0d reads 0x%08h, expected 0x%08h", context_text, entry, part, data, case_subfield[2 * entry + part]));
            mismatches++;
          end
        end
    for (int set = 0; set < 256; set++)
      if (set_used[set])
        for (int part = 0; part < 16; part++) begin
          axi.read(COEF_BASE + 16'(64 * set + 4 * part), data);
          if (data !== case_coef[16 * set + part]) begin
            if (mismatches < 4)
              fail($sformatf("%s: coefficient set %0d word %0d reads 0x%08h, expected 0x%08h", context_text, set, part, data, case_coef[16 * set + part]));
            mismatches++;
          end
        end
  endtask

  function automatic int unused_set();
    for (int set = 255; set >= 0; set--)
      if (!set_used[set] && !set_nonzero(set))
        return set;
    return -1;
  endfunction

  function automatic int unused_entry();
    for (int entry = 255; entry >= 0; entry--)
      if (!subfield_used[entry] && case_subfield[2 * entry] == 0 && case_subfield[2 * entry + 1] == 0)
        return entry;
    return -1;
  endfunction

  task automatic configure(logic [1:0] expected = RESP_OKAY);
    axi.write(REG_TOLERANCE, tolerance);
    axi.write(REG_CENTRE_X, centre_x);
    axi.write(REG_CENTRE_Y, centre_y);
    enable(expected);
  endtask

  // The core may raise fig_ready before the response arrives, so the check is lifted first.
  task automatic enable(logic [1:0] expected = RESP_OKAY);
    if (expected == RESP_OKAY)
      expect_ready_low = 1'b0;
    axi.write(REG_CONTROL, 32'd1, expected);
    if (expected == RESP_OKAY)
      expect_status(32'h01, 32'h01, "after enabling");
  endtask

  task automatic disable_core();
    axi.write(REG_CONTROL, 32'd0);
    expect_ready_low = 1'b1;
  endtask

  // START OF A RUN
  task automatic start_run();
    wait_cycles(2);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    wait_cycles(12);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_cycles(8);
    monitors_armed = 1'b1;
    expect_ready_low = 1'b1;
  endtask

  // END OF A RUN
  task automatic check_counters(string context_text);
    longint figures;
    longint format_errors;
    longint range_errors;
    longint subfields;
    logic [31:0] data;
    figures = 0;
    format_errors = 0;
    range_errors = 0;
    subfields = 0;
    for (int record = epoch_first_record; record < record_count; record++) begin
      int outcome;
      outcome = outcome_of(rec_figure[record]);
      figures++;
      if (outcome == OUTCOME_FORMAT)
        format_errors++;
      if (outcome == OUTCOME_RANGE || outcome == OUTCOME_FOLDED)
        range_errors++;
      if (figure_word(rec_figure[record])[116])
        subfields++;
    end
    format_errors = (format_errors > 65535) ? 65535 : format_errors;
    range_errors = (range_errors > 65535) ? 65535 : range_errors;
    axi.read(REG_FIGURE_COUNT, data);
    if (data !== 32'(figures))
      fail($sformatf("%s: FIGURE_COUNT %0d, expected %0d", context_text, data, figures));
    axi.read(REG_SHOT_COUNT, data);
    if (data !== 32'(shots_taken_epoch))
      fail($sformatf("%s: SHOT_COUNT %0d, expected %0d", context_text, data, shots_taken_epoch));
    axi.read(REG_ERROR_COUNT, data);
    if (data !== {16'(range_errors), 16'(format_errors)})
      fail($sformatf("%s: ERROR_COUNT 0x%08h, expected %0d range and %0d format errors", context_text, data, range_errors, format_errors));
    axi.read(REG_SUBFIELD_COUNT, data);
    if (data !== 32'(subfields))
      fail($sformatf("%s: SUBFIELD_COUNT %0d, expected %0d", context_text, data, subfields));
  endtask

  // IRQ_STATUS after a run without an AXI reset: field done where any figure closed a field,
  // since a dropped figure keeps its markers, and error where a figure was dropped for an error.
  // The shot stall bit is checked at the end of every run against its model.
  task automatic check_interrupt_status();
    bit field_marker;
    bit error_seen;
    logic [31:0] data;
    field_marker = 1'b0;
    error_seen = 1'b0;
    for (int record = 0; record < record_count; record++) begin
      int outcome;
      if (rec_lost[record])
        continue;
      outcome = outcome_of(rec_figure[record]);
      if (figure_word(rec_figure[record])[117])
        field_marker = 1'b1;
      if (outcome == OUTCOME_FORMAT || outcome == OUTCOME_RANGE || outcome == OUTCOME_FOLDED)
        error_seen = 1'b1;
    end
    axi.read(REG_IRQ_STATUS, data);
    if (data[2] != error_seen)
      fail($sformatf("IRQ_STATUS error bit %0b, expected %0b", data[2], error_seen));
    if (field_marker && !data[0])
      fail("IRQ_STATUS field done bit clear after a figure with the field end marker");
    if (!field_marker && data[0])
      fail("IRQ_STATUS field done bit set with no field end marker sent");
    if ((data & ~IRQ_DEFINED) != 0)
      fail($sformatf("IRQ_STATUS reads 0x%08h, undefined bits set", data));
  endtask

  task automatic check_complete(string context_text);
    while (cursor_figure < source_next && shot_count(cursor_figure) == 0)
      cursor_figure++;
    if (cursor_figure != stream_count || cursor_word != 0)
      fail($sformatf("%s: stream ended at figure %0d word %0d of %0d figures", context_text, cursor_figure, cursor_word, stream_count));
  endtask

  // LATENCY
  // A figure is stalled when shot_ready was low between its acceptance and its first shot, or
  // when, at its acceptance, an earlier figure of the same reset epoch was still in the block
  // and that figure was itself stalled or gave more than one shot word. A figure without
  // shots counts as in the block until a shot of a later figure is taken.
  longint unstalled_latency = -1;
  longint unstalled_count = 0;
  longint stalled_count = 0;

  task automatic check_latency(bit all_unstalled);
    bit stalled [0:MAX_RECORDS-1];
    longint busy_until;
    int current_epoch;
    longint largest;
    longint smallest_any;
    largest = -1;
    smallest_any = -1;
    busy_until = -1;
    current_epoch = -1;
    for (int record = 0; record < record_count; record++) begin
      int figure;
      longint window_end;
      bit has_first;
      figure = rec_figure[record];
      if (rec_epoch[record] != current_epoch) begin
        current_epoch = rec_epoch[record];
        busy_until = -1;
      end
      stalled[record] = 1'b0;
      if (rec_lost[record])
        continue;
      window_end = (rec_first[record] >= 0) ? rec_first[record] : rec_end[record];
      if (window_end < 0)
        window_end = cycle;
      if (ready_low_between(rec_accept[record], window_end))
        stalled[record] = 1'b1;
      if (busy_until >= rec_accept[record])
        stalled[record] = 1'b1;
      if (stalled[record] || shot_count(figure) > 1) begin
        longint end_edge;
        end_edge = (rec_end[record] >= 0) ? rec_end[record] : cycle;
        if (end_edge > busy_until)
          busy_until = end_edge;
      end
      has_first = rec_first[record] >= 0 && rec_first_marked[record];
      if (!has_first)
        continue;
      begin
        longint latency;
        latency = rec_first[record] - rec_accept[record];
        if (smallest_any < 0 || latency < smallest_any)
          smallest_any = latency;
        if (stalled[record]) begin
          stalled_count++;
          if (all_unstalled)
            fail($sformatf("figure %0d accepted at edge %0d waited behind earlier shots or back-pressure", figure, rec_accept[record]));
          continue;
        end
        unstalled_count++;
        if (unstalled_latency < 0)
          unstalled_latency = latency;
        else if (latency != unstalled_latency)
          fail($sformatf("figure %0d: latency %0d cycles (accepted at edge %0d, first shot at edge %0d), other unstalled figures %0d", figure, latency, rec_accept[record], rec_first[record], unstalled_latency));
        if (latency > largest)
          largest = latency;
      end
    end
    if (largest >= 0) begin
      $display("FIGURE latency_cycles %0d", largest);
      if (largest > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles above the limit of %0d", largest, LATENCY_LIMIT));
      if (smallest_any < unstalled_latency)
        fail($sformatf("a stalled figure came out after %0d cycles, faster than the fixed latency of %0d", smallest_any, unstalled_latency));
    end
    note($sformatf("latency: %0d unstalled figures at %0d cycles, %0d stalled", unstalled_count, unstalled_latency, stalled_count));
  endtask

  // Mean acceptance interval from the figure after the start-up to the last, over one epoch.
  function automatic real figure_interval(output real start_ns, output real end_ns);
    int first;
    int last;
    first = epoch_first_record + STEADY_SKIP;
    last = record_count - 1;
    start_ns = 0.0;
    end_ns = 0.0;
    if (last <= first)
      return 0.0;
    start_ns = rec_time[first];
    end_ns = rec_time[last];
    return real'(rec_accept[last] - rec_accept[first]) / real'(last - first);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    errors += axi.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      if (first_error == "")
        first_error = axi.first_error;
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    end
    $finish;
  endtask

  task automatic end_run(bit all_unstalled = 1'b0);
    logic [31:0] data;
    wait_drained("end of run");
    check_complete("end of run");
    check_counters("end of run");
    if (axi_resets == 0 && !interrupts_checked)
      check_interrupt_status();
    check_stall_bit("end of run", data);
    check_latency(all_unstalled);
    note($sformatf("%0d shot words compared with the model, %0d figures checked against their polygons, %0d inside points sampled, %0d figures not convex", shots_compared, figures_checked, samples_checked, nonconvex_figures));
    if (listed_misses_seen > 0)
      note($sformatf("%0d figures listed by the case as tolerance misses failed the polygon check", listed_misses_seen));
    finish_run();
  endtask

  // RUN: SUSTAINED AND VIRUS
  task automatic run_sustained(bit virus);
    real interval;
    real start_ns;
    real end_ns;
    load_tables();
    configure();
    valid_percent = 100;
    ready_percent = 100;
    source_end = stream_count;
    wait_accepted(stream_count, 40 * stream_count + 10000, "stream");
    interval = figure_interval(start_ns, end_ns);
    $display("FIGURE figure_interval_cycles %0.3f", interval);
    if (virus) begin
      $display("FIGURE virus_start_ns %0.3f", start_ns);
      $display("FIGURE virus_end_ns %0.3f", end_ns);
      if (interval > 2.0 || interval == 0.0)
        fail($sformatf("virus figure interval %0.3f cycles, the specification asks for 2.0", interval));
    end

    // shot_ready stayed high
    wait_drained("stream");
    if (stall_edges != 0)
      fail($sformatf("%0d stalled edges with shot_ready held high", stall_edges));
    expect_stall_bit(1'b0, "no shot held back");
    if (!virus)
      run_full_store();
    end_run();
  endtask

  // FULL RE-FRACTURE STORE
  // The re-fracture unit keeps each figure in its store until the last shot. A figure of many rows with
  // one-shot figures right behind it, one fewer than the store holds, leaves the store full and the
  // queue empty while the rows are cut, and STATUS must not read EMPTY in the gaps between rows.
  localparam int STORE_ENTRIES = 14;           // queue depth of 8 and 6 in flight
  localparam logic [31:0] STORE_ORIGIN = 32'h40000;

  int busy_reads = 0;
  int empty_reads = 0;

  // A read answered while a shot is still to come was sampled with the path busy.
  task automatic read_status_busy(string context_text, output logic [31:0] status);
    axi.read(REG_STATUS, status);
    if (outstanding_words() == 0)
      return;
    busy_reads++;
    if (status[ST_EMPTY]) begin
      if (empty_reads == 0)
        fail($sformatf("%s: STATUS 0x%02h, EMPTY set with %0d shot words still to come", context_text, status, outstanding_words()));
      empty_reads++;
    end
  endtask

  task automatic run_full_store();
    logic [31:0] status;
    logic [1:0] response;
    bit answered;
    int first;
    int rounds;
    longint start;
    if (tolerance != 8 || centre_x != 32'h80000 || centre_y != 32'h80000) begin
      fail("full store: the case is not at tolerance 8 about the field centre");
      return;
    end

    // entry 0 at (0x40000, 0x40000) with set 0, all zero
    case_subfield[0] = STORE_ORIGIN;
    case_subfield[1] = STORE_ORIGIN;
    axi.write(SUBFIELD_BASE, case_subfield[0]);
    axi.write(SUBFIELD_BASE + 16'd4, case_subfield[1]);
    for (int part = 0; part < 16; part++) begin
      case_coef[part] = 32'd0;
      axi.write(COEF_BASE + 16'(4 * part), 32'd0);
    end
    set_used[0] = 1'b1;

    // 200 rows of 3 shots, then 100 nm squares
    first = figure_count;
    append_figure(figure_of(0, 0, 1000, 31000, 2000, 22000, 2200, 22200, 8'h5A));
    for (int square = 0; square < STORE_ENTRIES - 1; square++)
      append_figure(figure_of(0, 1, 1000, 1100, 24000 + 200 * square, 24100 + 200 * square, 0, 0, 8'h20 + 8'(square)));
    note($sformatf("full store: %0d figures of %0d shot words added", STORE_ENTRIES, shot_total - shot_start[first]));

    // reads back to back from the first acceptance
    valid_percent = 100;
    ready_percent = 100;
    source_end = stream_count;
    wait_accepted(first + 1, 1000, "full store");
    busy_reads = 0;
    empty_reads = 0;
    start = cycle;
    while (outstanding_words() > 400 && cycle - start < 20000)
      read_status_busy("store full", status);
    if (source_next != stream_count || cursor_figure != first)
      fail($sformatf("full store: %0d of %0d figures taken in while the first was cut", source_next - first, STORE_ENTRIES));

    // disabled with the store full, then enable and memory test refused
    disable_core();
    axi.write(REG_TOLERANCE, 32'd1);
    rounds = 0;
    while (outstanding_words() > 100 && cycle - start < 20000) begin
      axi.write_timed(REG_CONTROL, 32'd1, 4'hF, 0, 0, response, answered);
      if (outstanding_words() > 0 && response !== RESP_SLVERR) begin
        fail($sformatf("enable with %0d shot words still to come answered %0d, expected SLVERR", outstanding_words(), response));
        if (response === RESP_OKAY)
          axi.write(REG_CONTROL, 32'd0);
      end
      axi.write_timed(REG_BIST_CONTROL, 32'd1, 4'hF, 0, 0, response, answered);
      if (outstanding_words() > 0 && response !== RESP_SLVERR)
        fail($sformatf("memory test start with %0d shot words still to come answered %0d, expected SLVERR", outstanding_words(), response));
      read_status_busy("enable and memory test refused", status);
      if (outstanding_words() > 0 && (status & 32'h49) !== 32'h40)
        fail($sformatf("enable and memory test refused: STATUS 0x%02h, expected ENABLED and BIST_BUSY clear, BIST_REFUSED set", status));
      rounds++;
    end

    // reads until the last shot is taken
    while (outstanding_words() > 0 && cycle - start < 20000)
      read_status_busy("store draining", status);
    if (outstanding_words() > 0)
      fail($sformatf("full store: %0d shot words still missing after %0d cycles", outstanding_words(), cycle - start));
    if (empty_reads > 0)
      fail($sformatf("full store: %0d of %0d reads with shots still to come had EMPTY set", empty_reads, busy_reads));
    if (busy_reads < 40 || rounds < 8)
      fail($sformatf("full store: only %0d reads and %0d refused enables while shots were still to come", busy_reads, rounds));
    note($sformatf("full store: %0d reads of STATUS and %0d refused enables and starts while shots were still to come", busy_reads, rounds));

    // nothing changed
    wait_empty(2000, "full store drained");
    axi.check(REG_CONTROL, 32'd0);
    expect_status(32'h42, 32'h4B, "full store drained");
    axi.write(REG_TOLERANCE, tolerance);
    enable();
  endtask

  // RUN: BURST
  task automatic run_burst();
    int group;
    load_tables();
    configure();
    ready_percent = 100;
    valid_percent = 100;
    group = 0;
    while (source_next < stream_count) begin
      int size;
      size = (group < group_count) ? int'(case_groups[group]) : 8 + (group % 5) * 2;
      wait_drained("between bursts");
      wait_cycles($urandom_range(4, 40));
      source_end = (source_next + size < stream_count) ? source_next + size : stream_count;
      wait_accepted(source_end, 40 * size + 1000, "burst");
      group++;
    end
    note($sformatf("%0d bursts", group));
    end_run(1'b1);
  endtask

  // SHOT STALL STEPS
  task automatic stall_once(int phase, string context_text);
    longint edges_before;
    longint axi_edges_before;
    longint start;
    longint tried;
    int end_before;
    edges_before = stall_edges;
    axi_edges_before = stall_axi_edges;
    start = cycle;
    tried = cycle;
    stall_phase = phase;
    stall_request = 1;
    while (stall_request != 0 || stall_left != 0) begin
      if (cycle - start > 10000) begin
        fail({context_text, ": no shot offered at the wanted phase in 10,000 cycles"});
        stall_request = 0;
        return;
      end

      // Shots keep their phase while the shot buffer holds any, so the stream pauses until the block drains.
      // A figure on offer stays offered until it is taken, so the pause leaves it in the stream.
      if (cycle - tried > 200) begin
        end_before = source_end;
        source_end = (fig_valid && !source_taken) ? source_next + 1 : source_next;
        wait_drained(context_text);
        wait_cycles($urandom_range(1, 8));
        source_end = end_before;
        tried = cycle;
      end
      wait_cycles(1);
    end
    wait_cycles(4);
    if (stall_edges != edges_before + 1 || (phase >= 0 && stall_axi_edges != axi_edges_before + phase))
      fail($sformatf("%s: %0d stalled edges, %0d of them AXI edges", context_text, stall_edges - edges_before, stall_axi_edges - axi_edges_before));
  endtask

  task automatic run_stall_steps();
    longint edges_before;
    int phase;
    valid_percent = 100;
    ready_percent = 100;
    wait_accepted(source_next + 20, 2000, "before the shot stall steps");
    expect_stall_bit(1'b0, "before any stall");

    // One-cycle stalls, masked and then enabled. The first takes the next shot and the second the other
    // phase of clk_axi. Shots keep the phase of the figures' acceptance, so figures come with gaps here.
    valid_percent = 50;
    phase = -1;
    for (int trial = 0; trial < 2; trial++) begin
      string where;
      longint axi_edges_before;
      axi_edges_before = stall_axi_edges;
      stall_once(phase, "one-cycle stall");
      phase = (stall_axi_edges == axi_edges_before) ? 1 : 0;
      where = phase ? "one-cycle stall between AXI edges" : "one-cycle stall at an AXI edge";
      expect_stall_bit(1'b1, where);
      expect_irq(1'b0, {where, ", masked"});
      irq_enable_shadow = 8;
      axi.write(REG_IRQ_ENABLE, 32'h8);
      expect_irq(1'b1, {where, ", enabled"});
      axi.write(REG_IRQ_STATUS, 32'h8);
      expect_stall_bit(1'b0, {where, ", cleared after it"});
      expect_irq(1'b0, {where, ", cleared after it"});
      axi.write(REG_IRQ_ENABLE, 32'h0);
      irq_enable_shadow = 0;
    end

    // long stall, cleared during it and after it
    valid_percent = 100;
    irq_enable_shadow = 8;
    axi.write(REG_IRQ_ENABLE, 32'h8);
    edges_before = stall_edges;
    ready_percent = 0;
    wait_cycles(200);
    if (stall_edges - edges_before < 150)
      fail($sformatf("long stall: %0d stalled edges in 200 cycles", stall_edges - edges_before));
    expect_stall_bit(1'b1, "long stall");
    axi.write(REG_IRQ_STATUS, 32'h8);
    expect_stall_bit(1'b1, "cleared during a long stall");
    expect_irq(1'b1, "cleared during a long stall");
    ready_percent = 100;
    wait_cycles(20);
    axi.write(REG_IRQ_STATUS, 32'h8);
    expect_stall_bit(1'b0, "cleared after a long stall");
    expect_irq(1'b0, "cleared after a long stall");

    // The stall ends three, two and one edges before the clear is taken. Only the first clears the bit.
    for (int step = 3; step >= 1; step--) begin
      string where;
      where = $sformatf("clear taken %0d edges after the last stalled edge", step);
      release_step = step;
      wait_cycles(40);
      if (shot_valid !== 1'b1)
        fail({where, ": no shot held"});
      axi.write(REG_IRQ_STATUS, 32'h8);
      wait_cycles(8);
      if (release_step != 0) begin
        fail({where, ": the stall did not end around the write"});
        release_step = 0;
      end
      else if (stall_clear_edge - last_stall_edge != step)
        fail($sformatf("%s: clear taken at edge %0d, last stalled edge %0d", where, stall_clear_edge, last_stall_edge));
      expect_stall_bit(step < 3, where);
      expect_irq(step < 3, where);
      axi.write(REG_IRQ_STATUS, 32'h8);
      expect_stall_bit(1'b0, {where, ", cleared again"});
    end
    axi.write(REG_IRQ_ENABLE, 32'h0);
    irq_enable_shadow = 0;
  endtask

  // RUN: BACKPRESSURE
  // The shot stall steps come first. The case is streamed three times, each time under other
  // random patterns, then once more with shot_ready high a quarter of the time. The shot buffer
  // then stays full, and the re-fracture unit stalls at nearly every shot taken.
  task automatic run_backpressure();
    stream_count = 4 * figure_count;
    load_tables();
    configure();
    source_end = stream_count;
    run_stall_steps();
    while (source_next < 3 * figure_count) begin
      case ($urandom_range(0, 5))
        0: ready_percent = 100;
        1: ready_percent = 75;
        2: ready_percent = 50;
        3: ready_percent = 20;
        4: ready_percent = 0;
        default: ready_percent = 90;
      endcase
      case ($urandom_range(0, 3))
        0: valid_percent = 100;
        1: valid_percent = 70;
        2: valid_percent = 30;
        default: valid_percent = 90;
      endcase
      wait_cycles((ready_percent == 0) ? $urandom_range(100, 1500) : $urandom_range(50, 400));
    end

    // shot buffer held full
    valid_percent = 100;
    ready_percent = 25;
    wait_accepted(stream_count, 40 * stream_count + 10000, "with the shot buffer full");
    wait_drained("with the shot buffer full");
    ready_percent = 100;
    expect_stall_bit(1'b1, "after the stream with the shot buffer full");
    end_run();
  endtask

  // RUN: REFRACTURE
  task automatic run_refracture();
    load_tables();
    configure();
    valid_percent = 100;
    ready_percent = 100;
    source_end = stream_count;
    wait_accepted(stream_count, 400 * stream_count + 10000 + 4 * shot_total, "stream");
    wait_drained("refracture");
    $display("refracture: %0d shot words of %0d figures checked against the model and the polygon", shots_compared, figures_checked);
    end_run();
  endtask

  // RUN: ERRORS
  // The case is streamed twice: figure by figure, with the error count and the interrupt status
  // read after each, then back to back with core resets while range errors are in the lanes.
  task automatic run_errors();
    int edge_figures;
    longint format_errors;
    longint range_errors;
    logic [31:0] data;
    edge_figures = count_field_edge_figures();
    if (edge_figures == 0)
      fail("case has no figure on the field edge with an outward correction");
    else
      note($sformatf("%0d figures on the field edge corrected outward, each kept and compared", edge_figures));
    stream_count = 2 * figure_count;
    load_tables();
    configure();
    valid_percent = 100;
    ready_percent = 100;

    // figure by figure
    format_errors = 0;
    range_errors = 0;
    for (int figure = 0; figure < figure_count; figure++) begin
      int outcome;
      bit error_event;
      source_end = figure + 1;
      wait_accepted(figure + 1, 2000, "figure by figure");
      wait_drained("figure by figure");
      outcome = outcome_of(figure);
      if (outcome == OUTCOME_FORMAT)
        format_errors++;
      if (outcome == OUTCOME_RANGE || outcome == OUTCOME_FOLDED)
        range_errors++;
      error_event = outcome == OUTCOME_FORMAT || outcome == OUTCOME_RANGE || outcome == OUTCOME_FOLDED;
      axi.read(REG_ERROR_COUNT, data);
      if (data !== {16'(range_errors), 16'(format_errors)})
        fail($sformatf("figure %0d (outcome %0d): ERROR_COUNT 0x%08h, expected %0d range and %0d format errors", figure, outcome, data, range_errors, format_errors));
      check_stall_bit($sformatf("figure %0d", figure), data);
      if (data[2] != error_event || data[0] != figure_word(figure)[117] || data[IRQ_SHOT_STALL])
        fail($sformatf("figure %0d (outcome %0d, field end %0b): IRQ_STATUS 0x%0h", figure, outcome, figure_word(figure)[117], data));
      if (data[2:0] != 3'd0)
        axi.write(REG_IRQ_STATUS, 32'h5);
    end
    interrupts_checked = 1'b1;

    // back to back, with a core reset behind each range error, one cycle later each time
    source_end = stream_count;
    for (int pulse = 0; pulse < 12; pulse++) begin
      int target;
      target = source_next;
      while (target < stream_count && outcome_of(target) != OUTCOME_RANGE)
        target++;
      if (target >= stream_count)
        break;
      wait_accepted(target + 1, 40 * figure_count + 2000, "before a reset behind a range error");
      wait_cycles(6 + pulse);
      pulse_core_reset(0.3 + 0.6 * (pulse % 12), 8, 1'b0);
      enable();
    end
    wait_accepted(stream_count, 40 * stream_count + 10000, "back to back");
    end_run();
  endtask

  function automatic int count_field_edge_figures();
    int found;
    found = 0;
    for (int figure = 0; figure < figure_count; figure++) begin
      logic [127:0] word;
      logic [255:0] info;
      int entry;
      longint field_x [4];
      longint field_y [4];
      bit outward;
      word = case_figures[figure];
      info = case_info[figure];
      if (outcome_of(figure) != OUTCOME_SHOTS)
        continue;
      entry = fig_subfield(word);
      outward = 1'b0;
      for (int vertex = 0; vertex < 4; vertex++) begin
        longint limit_x;
        longint limit_y;
        field_x[vertex] = fig_vertex_x(word, vertex) + longint'(case_subfield[2 * entry][19:0]);
        field_y[vertex] = fig_vertex_y(word, vertex) + longint'(case_subfield[2 * entry + 1][19:0]);
        limit_x = 8 * (FIELD_SIZE - longint'(centre_x));
        limit_y = 8 * (FIELD_SIZE - longint'(centre_y));
        if (field_x[vertex] == FIELD_SIZE && info_x(info, vertex) > limit_x)
          outward = 1'b1;
        if (field_y[vertex] == FIELD_SIZE && info_y(info, vertex) > limit_y)
          outward = 1'b1;
        if (field_x[vertex] == 0 && info_x(info, vertex) < -8 * longint'(centre_x))
          outward = 1'b1;
        if (field_y[vertex] == 0 && info_y(info, vertex) < -8 * longint'(centre_y))
          outward = 1'b1;
      end
      if (outward)
        found++;
    end
    return found;
  endfunction

  // RUN: AXI
  // A register step is a write with strobes or a read compared with its expected value.
  typedef struct {
    logic [15:0] address;
    bit write;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
    logic [31:0] expected;
  } register_step_t;

  task automatic run_register_steps(register_step_t steps [$]);
    foreach (steps[index]) begin
      if (steps[index].write)
        axi.write(steps[index].address, steps[index].data, steps[index].response, steps[index].strobe);
      else if (steps[index].response == RESP_OKAY)
        axi.check(steps[index].address, steps[index].expected);
      else begin
        logic [31:0] data;
        axi.read(steps[index].address, data, steps[index].response);
      end
    end
  endtask

  function automatic register_step_t write_step(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, logic [1:0] response = RESP_OKAY);
    register_step_t step;
    step.address = address;
    step.write = 1'b1;
    step.data = data;
    step.strobe = strobe;
    step.response = response;
    step.expected = 32'd0;
    return step;
  endfunction

  function automatic register_step_t read_step(logic [15:0] address, logic [31:0] expected, logic [1:0] response = RESP_OKAY);
    register_step_t step;
    step.address = address;
    step.write = 1'b0;
    step.data = 32'd0;
    step.strobe = 4'h0;
    step.response = response;
    step.expected = expected;
    return step;
  endfunction

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit answered;
    int spare_set;
    int spare_entry;
    int changed_tolerance;
    longint disable_edge;
    register_step_t steps [$];
    logic [15:0] unmapped [10];

    // ID fields
    axi.read(REG_ID, data);
    if (data[31:8] !== ID_PRODUCT)
      fail($sformatf("ID bits 31:8 read 0x%06h, expected 0x%06h", data[31:8], ID_PRODUCT));
    if (data[7:4] !== ID_BASE_REVISION)
      fail($sformatf("ID base revision (bits 7:4) reads %0d, expected %0d", data[7:4], ID_BASE_REVISION));
    if (data[3:0] !== ID_METAL_REVISION)
      fail($sformatf("ID metal revision (bits 3:0) reads %0d, expected %0d", data[3:0], ID_METAL_REVISION));

    // reset values
    steps.push_back(read_step(REG_ID, ID_VALUE));
    steps.push_back(read_step(REG_CONTROL, 32'd0));
    steps.push_back(read_step(REG_TOLERANCE, 32'd8));
    steps.push_back(read_step(REG_CENTRE_X, 32'h80000));
    steps.push_back(read_step(REG_CENTRE_Y, 32'h80000));
    steps.push_back(read_step(REG_STATUS, 32'h02));
    steps.push_back(read_step(REG_FIGURE_COUNT, 32'd0));
    steps.push_back(read_step(REG_SHOT_COUNT, 32'd0));
    steps.push_back(read_step(REG_ERROR_COUNT, 32'd0));
    steps.push_back(read_step(REG_SUBFIELD_COUNT, 32'd0));
    steps.push_back(read_step(REG_BIST_RESULT, 32'd0));
    steps.push_back(read_step(REG_IRQ_ENABLE, 32'd0));
    steps.push_back(read_step(REG_IRQ_STATUS, 32'd0));
    steps.push_back(read_step(REG_BIST_CONTROL, 32'd0));

    // read-only registers ignore writes
    steps.push_back(write_step(REG_ID, 32'hFFFFFFFF));
    steps.push_back(write_step(REG_STATUS, 32'hFFFFFF7F));
    steps.push_back(write_step(REG_FIGURE_COUNT, 32'hFFFFFFFF));
    steps.push_back(write_step(REG_SHOT_COUNT, 32'hFFFFFFFF));
    steps.push_back(write_step(REG_ERROR_COUNT, 32'hFFFFFFFF));
    steps.push_back(write_step(REG_SUBFIELD_COUNT, 32'hFFFFFFFF));
    steps.push_back(write_step(REG_BIST_RESULT, 32'hFFFFFFFF));
    steps.push_back(read_step(REG_ID, ID_VALUE));
    steps.push_back(read_step(REG_STATUS, 32'h02));
    steps.push_back(read_step(REG_FIGURE_COUNT, 32'd0));
    steps.push_back(read_step(REG_SHOT_COUNT, 32'd0));
    steps.push_back(read_step(REG_ERROR_COUNT, 32'd0));
    steps.push_back(read_step(REG_SUBFIELD_COUNT, 32'd0));
    steps.push_back(read_step(REG_BIST_RESULT, 32'd0));

    // widths, floor and strobes
    steps.push_back(write_step(REG_TOLERANCE, 32'hFFFFFFFF));
    steps.push_back(read_step(REG_TOLERANCE, 32'h3FF));
    steps.push_back(write_step(REG_TOLERANCE, 32'd0));
    steps.push_back(read_step(REG_TOLERANCE, 32'd1));
    steps.push_back(write_step(REG_TOLERANCE, 32'h0000_02AA, 4'b0010));
    steps.push_back(read_step(REG_TOLERANCE, 32'h201));
    steps.push_back(write_step(REG_TOLERANCE, 32'h0000_00FF, 4'b0001));
    steps.push_back(read_step(REG_TOLERANCE, 32'h2FF));
    steps.push_back(write_step(REG_TOLERANCE, 32'hFFFF_0000, 4'b1100));
    steps.push_back(read_step(REG_TOLERANCE, 32'h2FF));
    steps.push_back(write_step(REG_CENTRE_X, 32'hFFFFFFFF));
    steps.push_back(read_step(REG_CENTRE_X, 32'hFFFFF));
    steps.push_back(write_step(REG_CENTRE_X, 32'h12345678, 4'b0101));
    steps.push_back(read_step(REG_CENTRE_X, 32'h4FF78));
    steps.push_back(write_step(REG_CENTRE_Y, 32'h00000000));
    steps.push_back(read_step(REG_CENTRE_Y, 32'h00000));
    steps.push_back(write_step(REG_CENTRE_Y, 32'hABCDEF01, 4'b0010));
    steps.push_back(read_step(REG_CENTRE_Y, 32'h0EF00));
    steps.push_back(write_step(REG_IRQ_ENABLE, 32'hFFFFFFFF));
    steps.push_back(read_step(REG_IRQ_ENABLE, 32'hF));
    steps.push_back(write_step(REG_IRQ_ENABLE, 32'h0, 4'b1110));
    steps.push_back(read_step(REG_IRQ_ENABLE, 32'hF));
    steps.push_back(write_step(REG_IRQ_ENABLE, 32'h8));
    steps.push_back(read_step(REG_IRQ_ENABLE, 32'h8));
    steps.push_back(write_step(REG_IRQ_ENABLE, 32'h0));
    steps.push_back(read_step(REG_IRQ_ENABLE, 32'h0));
    steps.push_back(write_step(REG_IRQ_STATUS, 32'hFFFFFFFF));
    steps.push_back(read_step(REG_IRQ_STATUS, 32'h0));

    // address bits 1:0 are ignored
    steps.push_back(read_step(16'h0001, ID_VALUE));
    steps.push_back(read_step(16'h0003, ID_VALUE));
    steps.push_back(write_step(16'h000A, 32'h55));
    steps.push_back(read_step(REG_TOLERANCE, 32'h55));

    // unmapped addresses
    unmapped = '{16'h0038, 16'h003C, 16'h0100, 16'h1000, 16'h1FFC, 16'h2800, 16'h3FFC, 16'h8000, 16'hA000, 16'hFFFC};
    foreach (unmapped[index]) begin
      steps.push_back(write_step(unmapped[index], 32'hFFFFFFFF, 4'hF, RESP_DECERR));
      steps.push_back(read_step(unmapped[index], 32'd0, RESP_DECERR));
    end
    steps.push_back(read_step(REG_TOLERANCE, 32'h55));
    steps.push_back(read_step(REG_CENTRE_X, 32'h4FF78));
    steps.push_back(read_step(REG_IRQ_ENABLE, 32'h0));
    run_register_steps(steps);

    // write before a simultaneous read
    axi.write_with_read(REG_TOLERANCE, 32'h123, REG_TOLERANCE, response, data, read_response);
    if (response !== RESP_OKAY || read_response !== RESP_OKAY || data !== 32'h123)
      fail($sformatf("write with read: responses %0d and %0d, read 0x%08h, expected the new value 0x123", response, read_response, data));

    // address and data on different cycles
    axi.write_timed(REG_CENTRE_Y, 32'h11111, 4'hF, 3, 0, response, answered);
    if (!answered || response !== RESP_OKAY)
      fail("write with its address three cycles after its data not answered OKAY");
    axi.write_timed(REG_CENTRE_X, 32'h22222, 4'hF, 0, 4, response, answered);
    if (!answered || response !== RESP_OKAY)
      fail("write with its data four cycles after its address not answered OKAY");
    axi.check(REG_CENTRE_Y, 32'h11111);
    axi.check(REG_CENTRE_X, 32'h22222);

    // memory windows
    load_tables();
    check_tables("read-back");
    spare_set = unused_set();
    spare_entry = unused_entry();
    if (spare_set < 0 || spare_entry < 0)
      fail("case leaves no coefficient set or subfield entry unused");
    else begin
      axi.write(SUBFIELD_BASE + 16'(8 * spare_entry), 32'hFFFFFFFF);
      axi.write(SUBFIELD_BASE + 16'(8 * spare_entry + 4), 32'hA5C3_3C5A);
      axi.check(SUBFIELD_BASE + 16'(8 * spare_entry), 32'hFFFFFFFF);
      axi.check(SUBFIELD_BASE + 16'(8 * spare_entry + 4), 32'hA5C3_3C5A);
      axi.write(SUBFIELD_BASE + 16'(8 * spare_entry), 32'h0000_0000, RESP_OKAY, 4'b0110);
      axi.check(SUBFIELD_BASE + 16'(8 * spare_entry), 32'hFF00_00FF);
      for (int part = 0; part < 16; part++)
        axi.write(COEF_BASE + 16'(64 * spare_set + 4 * part), 32'h0101_0101 * (part + 1));
      axi.write(COEF_BASE + 16'(64 * spare_set + 8), 32'hFFFF_FFFF, RESP_OKAY, 4'b1001);
      axi.write(COEF_BASE + 16'(64 * spare_set + 60), 32'h0000_0000, RESP_OKAY, 4'b0100);
      for (int part = 0; part < 16; part++) begin
        logic [31:0] expected;
        expected = 32'h0101_0101 * (part + 1);
        if (part == 2)
          expected = 32'hFF03_03FF;
        if (part == 15)
          expected = 32'h1000_1010;
        axi.check(COEF_BASE + 16'(64 * spare_set + 4 * part), expected);
      end
      axi.check(SUBFIELD_BASE + 16'(8 * spare_entry + 4), 32'hA5C3_3C5A);
    end
    check_tables("after writes to spare locations");

    // responses held while not taken
    axi.ready_random = 1'b1;
    for (int index = 0; index < 24; index++) begin
      axi.check(REG_ID, ID_VALUE);
      axi.write(REG_IRQ_ENABLE, index % 16);
    end
    axi.ready_random = 1'b0;
    wait_cycles(4);
    axi.write(REG_IRQ_ENABLE, 32'h0);

    // enable: disabled and empty
    axi.write(REG_TOLERANCE, tolerance);
    axi.write(REG_CENTRE_X, centre_x);
    axi.write(REG_CENTRE_Y, centre_y);
    irq_enable_shadow = 15;
    axi.write(REG_IRQ_ENABLE, 32'hF);
    enable();
    axi.check(REG_CONTROL, 32'd1);

    // enable while enabled
    changed_tolerance = (tolerance > 1) ? 1 : 1023;
    axi.write(REG_TOLERANCE, changed_tolerance);
    axi.write(REG_CONTROL, 32'd1);
    expect_status(32'h01, 32'h01, "enable while enabled");
    axi.write(REG_TOLERANCE, tolerance);

    // memory writes during the stream
    valid_percent = 10;
    ready_percent = 100;
    source_end = stream_count / 2;
    wait_accepted(stream_count / 8, 400 * stream_count + 2000, "stream before memory writes");
    for (int round = 0; round < 3; round++) begin
      for (int entry = 0; entry < 256; entry++)
        if (subfield_used[entry]) begin
          axi.write(SUBFIELD_BASE + 16'(8 * entry), case_subfield[2 * entry]);
          axi.write(SUBFIELD_BASE + 16'(8 * entry + 4), case_subfield[2 * entry + 1]);
          axi.check(SUBFIELD_BASE + 16'(8 * entry + 4), case_subfield[2 * entry + 1]);
          break;
        end
      for (int set = 0; set < 256; set++)
        if (set_used[set]) begin
          for (int part = 0; part < 16; part++)
            axi.write(COEF_BASE + 16'(64 * set + 4 * part), case_coef[16 * set + part]);
          axi.check(COEF_BASE + 16'(64 * set + 4 * round), case_coef[16 * set + round]);
        end
      if (spare_set >= 0)
        for (int part = 0; part < 16; part++)
          axi.write(COEF_BASE + 16'(64 * spare_set + 4 * part), 32'hDEAD_0000 + part + 16 * round);
      if (spare_entry >= 0)
        axi.write(SUBFIELD_BASE + 16'(8 * spare_entry), 32'h000F_0000 + round);
    end

    // disable under load, refused enable
    valid_percent = 100;
    wait_accepted(stream_count / 2, 400 * stream_count + 2000, "stream before disable");
    source_end = stream_count;
    ready_percent = 0;
    wait_cycles(100);
    disable_core();
    disable_edge = cycle;
    wait_cycles(40);
    if (last_accept_edge > disable_edge)
      fail($sformatf("figure accepted at edge %0d after the disable was answered at edge %0d", last_accept_edge, disable_edge));
    expect_status(32'h00, 32'h03, "disabled with shots held");
    axi.write(REG_CONTROL, 32'd1, RESP_SLVERR);
    expect_status(32'h00, 32'h01, "refused enable");
    axi.check(REG_CONTROL, 32'd0);

    // drain, reconfigure and go on
    ready_percent = 100;
    wait_drained("drain after disable");
    axi.write(REG_TOLERANCE, tolerance);
    axi.write(REG_CENTRE_X, centre_x);
    axi.write(REG_CENTRE_Y, centre_y);
    enable();
    wait_accepted(stream_count, 40 * stream_count + 10000, "stream after enable");
    wait_drained("end of stream");

    // interrupt output, the shot stall bit set by the disable with shots held
    if (!stall_status_model)
      fail("no shot stall seen with shot_ready held low");
    axi.read(REG_IRQ_STATUS, data);
    wait_cycles(4);
    if (irq !== |(data[3:0]))
      fail($sformatf("irq %0b with IRQ_STATUS 0x%0h and every enable set", irq, data));
    axi.write(REG_IRQ_ENABLE, 32'h0);
    irq_enable_shadow = 0;
    wait_cycles(4);
    if (irq !== 1'b0)
      fail("irq high after clearing IRQ_ENABLE");
    check_interrupt_status();
    interrupts_checked = 1'b1;
    axi.write(REG_IRQ_STATUS, 32'hF);
    axi.check(REG_IRQ_STATUS, 32'h0);
    axi.check(REG_STATUS, 32'h03);
    end_run();
  endtask

  // RUN: MBIST
  localparam longint MEMORY_TEST_CYCLES = 5648;

  longint bist_write_edge = -1;
  longint irq_rise_edge = -1;
  logic irq_before = 1'b0;

  always @(posedge clk_axi)
    if (axi_awvalid && axi_awready && axi_wvalid && axi_wready && axi_awaddr[15:2] == REG_BIST_CONTROL[15:2])
      bist_write_edge = cycle;

  // irq comes from a flop of clk_axi, so it is sampled half a core cycle after each AXI edge and a
  // rise is given the edge that made it, one before the count read here.
  always @(negedge clk_core) begin
    if (clk_axi) begin
      if (irq === 1'b1 && irq_before !== 1'b1)
        irq_rise_edge = cycle - 1;
      irq_before = irq;
    end
  end

  task automatic start_memory_test(output longint start_edge);
    axi.write(REG_BIST_CONTROL, 32'd1);
    start_edge = bist_write_edge;
  endtask

  // The test's own interrupt must be enabled, and IRQ_STATUS[1] clear at the start.
  task automatic check_memory_test_length(longint start_edge, string context_text);
    for (int wait_count = 0; wait_count < 100 && irq_rise_edge <= start_edge; wait_count++)
      wait_cycles(1);
    if (irq_rise_edge <= start_edge)
      fail({context_text, ": irq did not rise at the end of the memory test"});
    else if (irq_rise_edge - start_edge != MEMORY_TEST_CYCLES)
      fail($sformatf("%s: irq rose %0d cycles after the start was taken, expected %0d", context_text, irq_rise_edge - start_edge, MEMORY_TEST_CYCLES));
    else
      note($sformatf("%s: irq rose %0d cycles after the start", context_text, irq_rise_edge - start_edge));
  endtask

  task automatic wait_memory_test();
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      axi.read(REG_STATUS, data);
      if (data[ST_BIST_DONE])
        break;
      if (!data[ST_BIST_BUSY])
        fail("BIST_BUSY clear before BIST_DONE");
      if (cycle - start > 1500000) begin
        fail("memory test not done in 1,500,000 cycles");
        finish_run();
      end
      wait_cycles(500);
    end
    note($sformatf("memory test done within %0d cycles", cycle - start));
  endtask

  task automatic run_mbist();
    logic [31:0] data;
    longint start_edge;
    int first_entry;
    int first_set;
    load_tables();
    configure();
    ready_percent = 100;
    valid_percent = 100;
    source_end = stream_count / 4;
    wait_accepted(source_end, 40 * stream_count + 2000, "first part");

    // refused while enabled
    axi.write(REG_BIST_CONTROL, 32'd1, RESP_SLVERR);
    expect_status(32'h41, 32'h79, "start while enabled");

    // refused while shots are held in the block
    ready_percent = 0;
    source_end = stream_count / 2;
    wait_accepted(source_end, 40 * stream_count + 2000, "second part");
    disable_core();
    axi.write(REG_BIST_CONTROL, 32'd1, RESP_SLVERR);
    expect_status(32'h40, 32'h7B, "start with the path not empty");

    // the test itself
    ready_percent = 100;
    wait_drained("before the memory test");
    axi.write(REG_IRQ_ENABLE, 32'h2);
    irq_enable_shadow = 2;
    source_end = stream_count;
    start_memory_test(start_edge);
    expect_status(32'h08, 32'h79, "test started");
    first_entry = -1;
    first_set = -1;
    for (int entry = 0; entry < 256 && first_entry < 0; entry++)
      if (subfield_used[entry])
        first_entry = entry;
    for (int set = 0; set < 256 && first_set < 0; set++)
      if (set_used[set])
        first_set = set;
    axi.write(SUBFIELD_BASE + 16'(8 * first_entry), 32'h0001_2345, RESP_SLVERR);
    axi.write(COEF_BASE + 16'(64 * first_set), 32'h0001_2345, RESP_SLVERR);
    axi.read(COEF_BASE + 16'(64 * first_set), data, RESP_SLVERR);
    axi.read(SUBFIELD_BASE + 16'(8 * first_entry), data, RESP_SLVERR);
    axi.write(REG_CONTROL, 32'd1, RESP_SLVERR);
    axi.write(REG_BIST_CONTROL, 32'd1, RESP_SLVERR);
    expect_status(32'h48, 32'h79, "start while the test runs");
    axi.check(REG_ID, ID_VALUE);
    axi.check(REG_CONTROL, 32'd0);
    wait_memory_test();
    expect_status(32'hD2, 32'hFF, "test done");
    axi.check(REG_BIST_RESULT, 32'd0);
    axi.check(REG_IRQ_STATUS, 32'h2, 32'h2);
    wait_cycles(4);
    if (irq !== 1'b1)
      fail("irq low after the memory test with its interrupt enabled");
    check_memory_test_length(start_edge, "memory test");
    if (shot_valid !== 1'b0)
      fail("shot_valid high after the memory test");

    // every macro holds zeros
    axi.check(SUBFIELD_BASE + 16'(8 * first_entry), 32'd0);
    axi.check(SUBFIELD_BASE + 16'(8 * first_entry + 4), 32'd0);
    for (int part = 0; part < 16; part++)
      axi.check(COEF_BASE + 16'(64 * first_set + 4 * part), 32'd0);

    // With test_mode high the macros never see an enable, so each of them must fail.
    axi.write(REG_IRQ_STATUS, 32'h2);
    test_mode = 1'b1;
    start_memory_test(start_edge);
    expect_status(32'h08, 32'h79, "test with the macros held off");
    wait_memory_test();
    check_memory_test_length(start_edge, "memory test with the macros held off");
    test_mode = 1'b0;
    expect_status(32'hB2, 32'hFF, "test with the macros held off done");
    axi.check(REG_BIST_RESULT, 32'h1FFFF);
    axi.check(REG_IRQ_STATUS, 32'h2, 32'h2);

    // reload and go on
    axi.write(REG_STATUS, 32'h80);
    expect_status(32'h00, 32'h80, "reload flag cleared");
    axi.write(REG_IRQ_STATUS, 32'h2);
    axi.write(REG_IRQ_ENABLE, 32'h0);
    irq_enable_shadow = 0;
    load_tables();
    check_tables("reload after the memory test");
    configure();
    wait_accepted(stream_count, 40 * stream_count + 10000, "after the memory test");
    end_run();
  endtask

  // RUN: RESET_CORE
  // Pulses rst_core_n with both edges placed offset_ns after a clk_core rising edge.
  task automatic pulse_core_reset(real offset_ns, int length, bit accesses);
    logic [31:0] data;
    int entry;
    @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b0;
    note($sformatf("rst_core_n low %0.3f ns after an edge", offset_ns));
    wait (core_in_reset);
    wait_cycles(2);
    expect_ready_low = 1'b1;
    if (accesses) begin
      entry = 0;
      while (!subfield_used[entry])
        entry++;
      axi.read(REG_STATUS, data);
      if (!data[ST_CORE_RESET] || data[ST_ENABLED])
        fail($sformatf("STATUS 0x%02h during the core reset", data));
      axi.check(REG_FIGURE_COUNT, 32'd0);
      axi.check(REG_CONTROL, 32'd0);
      axi.check(REG_TOLERANCE, tolerance);
      axi.read(SUBFIELD_BASE + 16'(8 * entry), data, RESP_SLVERR);
      axi.write(COEF_BASE, 32'h0BAD_0BAD, RESP_SLVERR);
      axi.write(REG_CONTROL, 32'd1, RESP_SLVERR);
      axi.write(REG_BIST_CONTROL, 32'd1, RESP_SLVERR);
      axi.check(REG_STATUS, 32'h00, 32'h01);
    end
    wait_cycles(length);
    @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b1;
    wait (!core_in_reset);
  endtask

  // Starts an access so that its first AXI edge is the first one after the core left reset.
  task automatic access_after_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int entry;
    entry = 0;
    while (!subfield_used[entry])
      entry++;
    @(negedge clk_core);
    if (clk_axi)
      @(negedge clk_core);
    axi.start_read(SUBFIELD_BASE + 16'(8 * entry + 4));
    axi.finish_read(data, response, answered);
    if (!answered || response !== RESP_OKAY || data !== case_subfield[2 * entry + 1])
      fail($sformatf("first access after the core reset: answered %0b, response %0d, data 0x%08h, expected 0x%08h", answered, response, data, case_subfield[2 * entry + 1]));
  endtask

  task automatic check_after_core_reset();
    axi.check(REG_FIGURE_COUNT, 32'd0);
    axi.check(REG_SHOT_COUNT, 32'd0);
    axi.check(REG_ERROR_COUNT, 32'd0);
    axi.check(REG_SUBFIELD_COUNT, 32'd0);
    axi.check(REG_CONTROL, 32'd0);
    axi.check(REG_STATUS, 32'h02, 32'h07);
    axi.check(REG_TOLERANCE, tolerance);
    axi.check(REG_CENTRE_X, centre_x);
    axi.check(REG_CENTRE_Y, centre_y);
    axi.check(REG_IRQ_ENABLE, 32'h0);
    check_tables("after the core reset");
  endtask

  // Coefficient writes to a spare set while the reset falls: a write answered OKAY must be
  // stored, one answered SLVERR may or may not be.
  task automatic writes_across_core_reset(real offset_ns, int spare_set, int round);
    logic [1:0] responses [16];
    bit answered [16];
    logic [31:0] data;
    fork
      begin
        for (int part = 0; part < 16; part++)
          axi.write_timed(COEF_BASE + 16'(64 * spare_set + 4 * part), 32'hC0DE_0000 + 256 * round + part, 4'hF, 0, 0, responses[part], answered[part]);
      end
      begin
        wait_cycles(9 + 3 * round);
        pulse_core_reset(offset_ns, 8, 1'b0);
      end
    join
    for (int part = 0; part < 16; part++) begin
      if (!answered[part] || (responses[part] !== RESP_OKAY && responses[part] !== RESP_SLVERR))
        fail($sformatf("coefficient write %0d across the core reset: answered %0b, response %0d", part, answered[part], responses[part]));
      axi.read(COEF_BASE + 16'(64 * spare_set + 4 * part), data);
      if (responses[part] === RESP_OKAY && data !== 32'hC0DE_0000 + 256 * round + part)
        fail($sformatf("coefficient write %0d answered OKAY across the core reset but reads 0x%08h", part, data));
    end
  endtask

  // Holds every shot until no figure has been taken for 300 cycles.
  task automatic fill_figure_queue();
    longint still;
    ready_percent = 0;
    valid_percent = 100;
    still = 0;
    while (still < 300) begin
      longint offered_before;
      offered_before = source_next;
      wait_cycles(10);
      still = (source_next == offered_before) ? still + 10 : 0;
      if (source_next >= stream_count) begin
        fail("case too short to fill the figure queue");
        break;
      end
    end
    note($sformatf("queue full after %0d figures", source_next));
  endtask

  task automatic run_reset_core();
    real offsets [3];
    int spare_set;
    offsets = '{0.3, period_ns / 2.0, period_ns - 0.3};
    spare_set = unused_set();
    if (spare_set < 0) begin
      fail("case leaves no coefficient set unused");
      finish_run();
    end
    load_tables();
    configure();
    valid_percent = 100;
    ready_percent = 100;
    source_end = stream_count;

    // in mid-traffic, with accesses during the reset
    wait_accepted(stream_count / 4, 40 * stream_count + 2000, "before the first reset");
    pulse_core_reset(offsets[0], 60, 1'b1);
    access_after_core_reset();
    check_after_core_reset();
    enable();

    // during coefficient writes
    wait_accepted(source_next + 20, 40 * stream_count + 2000, "before the second reset");
    for (int round = 0; round < 3; round++) begin
      writes_across_core_reset(offsets[round], spare_set, round);
      check_after_core_reset();
      enable();
    end

    // in mid-traffic with shots held back
    wait_accepted(source_next + 20, 40 * stream_count + 2000, "before the last reset");
    ready_percent = 40;
    wait_cycles(100);
    pulse_core_reset(offsets[2], 12, 1'b0);
    access_after_core_reset();
    ready_percent = 100;
    check_after_core_reset();
    enable();

    // With the figure queue full, after which the queue must take figures again. The shot stall
    // bit outlasts the core reset, and the reset ends the stall while shot_ready stays low.
    stream_count = figure_count * ((source_next + FILL_FIGURES + figure_count - 1) / figure_count);
    source_end = stream_count;
    fill_figure_queue();
    axi.write(REG_IRQ_STATUS, 32'h8);
    expect_stall_bit(1'b1, "cleared during the stall with the queue full");
    fork
      pulse_core_reset(offsets[1], 60, 1'b0);
      begin
        wait (core_in_reset);
        wait_cycles(2);
        expect_stall_bit(1'b1, "core reset during a stall");
        axi.write(REG_IRQ_STATUS, 32'h8);
        expect_stall_bit(1'b0, "cleared during the core reset");
        if (!core_in_reset || shot_ready !== 1'b0)
          fail("the core reset or the stall ended before the clear was checked");
      end
    join
    ready_percent = 100;
    check_after_core_reset();
    enable();
    wait_accepted(source_next + 1, 50, "after the reset with the queue full");
    wait_accepted(stream_count, 40 * stream_count + 10000, "after the resets");
    end_run();
  endtask

  // RUN: RESET_AXI
  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    longint figures_before;
    int entry;
    if (tolerance == 8 || centre_x == 32'h80000 || centre_y == 32'h80000) begin
      fail("case configuration equals the AXI reset values, so its loss would not show");
      finish_run();
    end
    // The queue fills behind a full shot buffer, so a short case is streamed several times over.
    stream_count = figure_count * ((FILL_FIGURES + figure_count - 1) / figure_count);
    load_tables();
    configure();
    axi.write(REG_IRQ_ENABLE, 32'h4);
    irq_enable_shadow = 4;

    source_end = stream_count;
    fill_figure_queue();
    figures_before = source_next;
    expect_stall_bit(1'b1, "queue full behind a held shot");

    // AXI reset with the queue full and a read in flight, shots released at the same time
    @(negedge clk_core);
    if (clk_axi)
      @(negedge clk_core);
    axi.start_read(REG_CENTRE_X);
    @(posedge clk_axi);
    #(period_ns * 0.7);
    rst_axi_n = 1'b0;
    axi.abandon();
    ready_percent = 100;
    axi_resets++;
    wait (axi_in_reset);
    repeat (6) @(posedge clk_axi);
    #(period_ns * 1.2);
    rst_axi_n = 1'b1;
    wait (!axi_in_reset);

    // first access after the reset: its address is seen at the first AXI edge
    @(negedge clk_core);
    if (clk_axi)
      @(negedge clk_core);
    axi.start_read(REG_TOLERANCE);
    axi.finish_read(data, response, answered);
    if (!answered || response !== RESP_OKAY || data !== 32'd8)
      fail($sformatf("first access after the AXI reset: answered %0b, response %0d, TOLERANCE 0x%0h", answered, response, data));

    // further AXI resets, each falling one AXI cycle later against a read
    for (int shift = 0; shift < 5; shift++) begin
      @(negedge clk_core);
      if (clk_axi)
        @(negedge clk_core);
      axi.start_read(REG_CENTRE_Y);
      repeat (shift) @(posedge clk_axi);
      #(period_ns * 0.7);
      rst_axi_n = 1'b0;
      axi.abandon();
      axi_resets++;
      wait (axi_in_reset);
      repeat (4) @(posedge clk_axi);
      #(period_ns * 0.4);
      rst_axi_n = 1'b1;
      wait (!axi_in_reset);
      axi.check(REG_CENTRE_Y, 32'h80000);
    end

    // A master on the same reset may offer a read from the first edge that sees the pin high.
    // The port is then in reset for one more edge and must not take the address there.
    @(negedge clk_core);
    if (clk_axi)
      @(negedge clk_core);
    rst_axi_n = 1'b0;
    axi_resets++;
    wait (axi_in_reset);
    repeat (4) @(posedge clk_axi);
    #(period_ns * 0.4);
    rst_axi_n = 1'b1;
    @(posedge clk_axi);
    @(negedge clk_core);
    axi.start_read(REG_CENTRE_X);
    axi.finish_read(data, response, answered);
    if (!answered || response !== RESP_OKAY || data !== 32'h80000)
      fail($sformatf("read offered as the AXI reset pin rose: answered %0b, response %0d, CENTRE_X 0x%0h", answered, response, data));

    // AXI registers at reset values, core configuration kept
    axi.check(REG_CENTRE_X, 32'h80000);
    axi.check(REG_CENTRE_Y, 32'h80000);
    axi.check(REG_IRQ_ENABLE, 32'h0);
    axi.check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFA);
    axi.check(REG_STATUS, 32'h01, 32'h85);
    axi.check(REG_CONTROL, 32'd1);
    check_tables("after the AXI reset");

    // AXI reset during a stall that outlasts it: the bit is set again from the core's flag
    ready_percent = 0;
    wait_cycles(60);
    irq_enable_shadow = 8;
    axi.write(REG_IRQ_ENABLE, 32'h8);
    expect_irq(1'b1, "stall before the AXI reset");
    @(posedge clk_axi);
    #(period_ns * 0.4);
    rst_axi_n = 1'b0;
    axi_resets++;
    wait (axi_in_reset);
    repeat (4) @(posedge clk_axi);
    #(period_ns * 0.4);
    rst_axi_n = 1'b1;
    wait (!axi_in_reset);
    axi.check(REG_IRQ_ENABLE, 32'h0);
    expect_stall_bit(1'b1, "AXI reset during a stall");
    expect_irq(1'b0, "AXI reset during a stall");
    ready_percent = 100;
    wait_cycles(20);
    axi.write(REG_IRQ_STATUS, 32'h8);
    expect_stall_bit(1'b0, "cleared after the stall");
    wait_accepted(stream_count, 40 * stream_count + 10000, "after the AXI reset");
    if (source_next <= figures_before)
      fail("no figure accepted after the AXI reset");

    // Requests withdrawn before their handshake, with the core disabled and the path empty, so that
    // a write of 1 to CONTROL would enable it if carried out.
    wait_drained("before the withdrawn requests");
    disable_core();
    entry = unused_entry();
    if (entry < 0) begin
      fail("case leaves no subfield entry unused");
      finish_run();
    end
    axi.write(SUBFIELD_BASE + 16'(8 * entry), 32'h0001_2345);
    withdraw_in_reset(1'b1, REG_CONTROL, 32'd1);
    axi.read(REG_CONTROL, data);
    if (data !== 32'd0)
      fail($sformatf("CONTROL reads 0x%0h after a write of 1 withdrawn before its handshake", data));
    withdraw_in_reset(1'b1, SUBFIELD_BASE + 16'(8 * entry), 32'h000F_EDCB);
    axi.read(SUBFIELD_BASE + 16'(8 * entry), data);
    if (data !== 32'h0001_2345)
      fail($sformatf("subfield entry %0d word 0 reads 0x%08h after a write withdrawn before its handshake, expected 0x00012345", entry, data));
    withdraw_in_reset(1'b0, REG_ID, 32'd0);
    withdraw_in_reset(1'b0, SUBFIELD_BASE + 16'(8 * entry), 32'd0);
    axi.check(SUBFIELD_BASE + 16'(8 * entry), 32'h0001_2345);
    axi.check(REG_ID, ID_VALUE);
    axi.write(REG_CENTRE_X, centre_x);
    axi.check(REG_CENTRE_X, centre_x);
    axi.check(REG_STATUS, 32'h02, 32'h0F);
    end_run();
  endtask

  // A request is offered at an idle port, and rst_axi_n falls in the next cycle as the port raises its
  // readies. The master drops the request with the pin, so it is never handshaken and is owed nothing.
  task automatic withdraw_in_reset(bit write, logic [15:0] address, logic [31:0] data);
    string what;
    bit response_seen;
    if (write)
      what = $sformatf("write of 0x%04h withdrawn before its handshake", address);
    else
      what = $sformatf("read of 0x%04h withdrawn before its handshake", address);
    @(negedge clk_core);
    if (clk_axi)
      @(negedge clk_core);
    if (write)
      axi.offer_write(address, data);
    else
      axi.offer_read(address);
    @(posedge clk_axi);
    @(negedge clk_core);
    rst_axi_n = 1'b0;
    axi.abandon();
    axi_resets++;
    @(posedge clk_axi);
    if (write ? !(axi_awready && axi_wready) : !axi_arready)
      fail({what, ": the port did not raise its readies after the offer"});
    response_seen = 1'b0;
    repeat (4) begin
      @(posedge clk_axi);
      response_seen |= axi_bvalid || axi_rvalid;
    end
    @(negedge clk_core);
    rst_axi_n = 1'b1;
    wait (!axi_in_reset);
    repeat (8) begin
      @(posedge clk_axi);
      response_seen |= axi_bvalid || axi_rvalid;
    end
    if (response_seen)
      fail({what, ": a response came"});
  endtask

  // MAIN
  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "sustained";
    if ($value$plusargs("case=%s", case_name) == 0)
      case_name = test_name;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("watchdog_cycles=%d", watchdog_cycles) == 0)
      watchdog_cycles = 400000;
    note($sformatf("case %s, clk_core period %0.4f ns", case_name, period_ns));
    load_case(case_name);
    start_run();
    case (test_name)
      "sustained": run_sustained(1'b0);
      "virus": run_sustained(1'b1);
      "burst": run_burst();
      "backpressure": run_backpressure();
      "refracture": run_refracture();
      "axi": run_axi();
      "mbist": run_mbist();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "errors": run_errors();
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  end

endmodule
