// ===========================================================================
// xtc_tb.sv  Self-checking top-level testbench of xtc_top
// ===========================================================================

`timescale 1ns/1ps

module xtc_tb;

  import xtc_model_pkg::*;

  localparam int      TAPS        = 4;
  localparam realtime REG_PERIOD  = 50.0;
  localparam int      PENDING_REG = 6;
  localparam int      ACK_REG     = 4;

  // Offset clk_reg by 1.3 ns, so that its edges never meet a clk_core edge.
  localparam realtime REG_OFFSET  = 1.3;

  typedef enum int {DATA_RANDOM, DATA_LOW, DATA_ALTERNATE, DATA_ZERO} data_mode_t;
  typedef enum int {TRANSFER_DONE, TRANSFER_RESET, TRANSFER_ABORTED} outcome_t;

  typedef struct {
    longint first;
    int     length;
    int     zone;
    int     change;
    int     later_zone;
  } strobe_t;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  realtime core_period = 7.5;
  logic    clk_core    = 1'b0;
  logic    clk_reg     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         rst_core_n = 1'b1;
  logic         rst_reg_n  = 1'b0;
  logic         adc_valid  = 1'b0;
  logic [127:0] adc_data   = '0;
  logic         cor_valid;
  logic [159:0] cor_data;
  logic         beam_fire  = 1'b0;
  logic [5:0]   beam_zone  = '0;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  xtc_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .cor_valid  (cor_valid),
    .cor_data   (cor_data),
    .beam_fire  (beam_fire),
    .beam_zone  (beam_zone),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  xtc_model #(TAPS) model;

  int      max_fails  = 20;
  longint  core_cycle = 0;
  bit      checking   = 0;
  string   test_name;

  // traffic
  bit          traffic_on    = 0;
  int          word_spacing  = 4;
  int          empty_percent = 0;
  int          gap_pattern [$];
  int          gap_index     = 0;
  data_mode_t  data_mode     = DATA_RANDOM;
  bit [3:0]    group_mask    = 4'hF;
  bit [3:0]    stuck_groups  = '0;
  bit          alternate     = 0;
  bit          hold_words    = 0;
  bit          test_holds    = 0;
  longint      next_word     = 0;
  longint      forced_words [$];
  int          release_words [$];

  // fires
  int          fire_period   = 0;
  int          fire_zones [$];
  int          fire_index    = 0;
  bit          hold_fires    = 0;
  longint      next_fire     = 0;
  longint      forced_fires [$];
  int          forced_zone   = 0;
  int          release_fires [$];

  // strobes longer than one cycle
  int          strobe_lengths [$] = '{1};
  int          strobe_index  = 0;
  bit          strobe_moves  = 0;
  int          strobe_left   = 0;
  int          strobe_zone   = 0;
  strobe_t     strobes [$];
  strobe_t     release_strobes [$];

  // resets, in clk_core cycles
  int          core_reset_left = 0;
  int          port_reset_left = 0;
  realtime     reset_enter [$];
  realtime     reset_leave [$];
  longint      release_cycle   = 0;
  bit [2:0]    port_reset_line = '1;   // the pin counts as falling at time 0
  bit          port_in_reset   = 1;
  bit          port_reset_done = 0;    // the port's first reset has acted
  bit          drop_at_reset   = 1;
  bit          hold_after_ack  = 0;
  realtime     port_reset_time;

  // register transfer in progress
  bit          read_active    = 0;
  bit          check_reads    = 1;
  int          read_address;
  int          read_resets;
  int          read_options [$];
  int          after_options [$];
  bit          kernel_active  = 0;
  realtime     kernel_request_time;
  realtime     last_reg_edge;
  bit          deferred_write = 0;
  int          deferred_address;
  int          deferred_value;

  // last transfer
  realtime     request_time;
  longint      request_cycle;
  realtime     ack_time;
  longint      ack_cycle;
  outcome_t    outcome;

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    model.fail(message);
    if (model.errors >= max_fails)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", model.errors, test_name);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] make_data();
    logic [127:0] word;
    for (int c = 0; c < CHANNELS; c++) begin
      case (data_mode)
        DATA_RANDOM:    word[8*c +: 8] = 8'($urandom_range(0, 255));
        DATA_LOW:       word[8*c +: 8] = 8'($urandom_range(0, 70));
        DATA_ALTERNATE: word[8*c +: 8] = alternate ? 8'h00 : 8'hFF;
        default:        word[8*c +: 8] = 8'h00;
      endcase
      if (!group_mask[c/4] || stuck_groups[c/4])
        word[8*c +: 8] = 8'h00;
    end
    alternate = !alternate;
    return word;
  endfunction

  function automatic bit fires_blocked();
    if (hold_fires || test_holds)
      return 1;
    if (!kernel_active || !model.cal_en)
      return 0;
    if ($realtime < kernel_request_time + PENDING_REG * REG_PERIOD + core_period)
      return 1;
    return !model.window_open();
  endfunction

  function automatic void drive_inputs();
    bit           valid;
    logic [127:0] data;
    bit           fire;
    logic [5:0]   zone;

    valid = 0;
    data  = {$urandom(), $urandom(), $urandom(), $urandom()};
    fire  = 0;
    zone  = 6'($urandom());

    if (traffic_on && core_cycle >= next_word) begin
      int gap;
      gap = 0;
      if (gap_pattern.size() > 0) begin
        gap       = gap_pattern[gap_index];
        gap_index = (gap_index + 1) % gap_pattern.size();
      end
      next_word = core_cycle + word_spacing * (1 + gap);
      if (!hold_words && !test_holds && $urandom_range(0, 99) >= empty_percent) begin
        valid = 1;
        data  = make_data();
      end
    end

    foreach (forced_words[i])
      if (core_cycle == forced_words[i]) begin
        valid = 1;
        data  = make_data();
      end

    if (fire_period > 0 && core_cycle >= next_fire) begin
      next_fire = core_cycle + fire_period;
      if (!fires_blocked() && fire_zones.size() > 0) begin
        fire         = 1;
        zone         = 6'(fire_zones[fire_index]);
        fire_index   = (fire_index + 1) % fire_zones.size();
        strobe_left  = strobe_lengths[strobe_index] - 1;
        strobe_index = (strobe_index + 1) % strobe_lengths.size();
        strobe_zone  = strobe_moves ? fire_zones[fire_index] : zone;
      end
    end
    else if (strobe_left > 0) begin
      fire = 1;
      zone = 6'(strobe_zone);
      strobe_left--;
    end

    foreach (forced_fires[i])
      if (core_cycle == forced_fires[i]) begin
        fire = 1;
        zone = 6'(forced_zone);
      end

    foreach (strobes[i])
      if (core_cycle >= strobes[i].first && core_cycle < strobes[i].first + strobes[i].length) begin
        fire = 1;
        zone = 6'(core_cycle < strobes[i].first + strobes[i].change ? strobes[i].zone : strobes[i].later_zone);
      end

    adc_valid = valid;
    adc_data  = data;
    beam_fire = fire;
    beam_zone = zone;
    model.inputs(valid, data, fire, zone);
  endfunction

  function automatic void drive_resets();
    if (core_reset_left > 0) begin
      if (rst_core_n)
        reset_enter.push_back($realtime + (RESET_DELAY - 0.5) * core_period);
      rst_core_n = 0;
      core_reset_left--;
    end
    else if (!rst_core_n) begin
      rst_core_n    = 1;
      release_cycle = core_cycle;
      reset_leave.push_back($realtime + (RESET_DELAY - 0.5) * core_period);
      foreach (release_words[i])
        forced_words.push_back(core_cycle + release_words[i]);
      foreach (release_fires[i])
        forced_fires.push_back(core_cycle + release_fires[i]);
      foreach (release_strobes[i]) begin
        strobe_t entry;
        entry        = release_strobes[i];
        entry.first += core_cycle;
        strobes.push_back(entry);
      end
      release_words.delete();
      release_fires.delete();
      release_strobes.delete();
    end

    if (port_reset_left > 0) begin
      if (rst_reg_n)
        port_reset_time = $realtime;
      rst_reg_n = 0;
      port_reset_left--;
    end
    else
      rst_reg_n = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock: outputs, inputs and the model, one cycle at each falling edge
  // ---------------------------------------------------------------------------

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(negedge clk_core) begin
    drive_resets();
    model.begin_cycle(core_cycle, rst_core_n);

    if (checking)
      model.check_output(cor_valid, cor_data);
    if (model.errors >= max_fails)
      finish_run();

    drive_inputs();

    if (kernel_active)
      model.kernel_pending = $realtime >= kernel_request_time + PENDING_REG * REG_PERIOD;
    else
      model.kernel_pending = 0;

    if (deferred_write && !model.window_open()) begin
      model.kernel_write(deferred_address, deferred_value);
      deferred_write = 0;
    end

    if (read_active && reg_ack !== 1'b1 && !model.in_reset()) begin
      if (resets_before($realtime) == read_resets)
        model.read_options(read_address, read_options);
      else
        model.read_options(read_address, after_options);
    end
  end

  // ---------------------------------------------------------------------------
  // Macro activity in the workload window
  // ---------------------------------------------------------------------------

  bit           activity_on    = 0;
  bit           activity_armed = 0;
  longint       activity_cycles;
  realtime      activity_start;
  realtime      activity_end;
  longint       seen_reads [$];
  longint       seen_writes [$];
  longint       seen_toggles [$];
  longint       first_reads [$];
  longint       first_writes [$];
  longint       first_toggles [$];
  longint       read_misses [$];
  longint       write_misses [$];
  longint       first_read_miss [$];
  longint       first_write_miss [$];
  longint       adc_toggles;
  longint       cor_toggles;
  logic [127:0] last_adc;
  logic [159:0] last_cor;

  // Each macro must read on port A and write on port B once in every cycle
  // of the window. The counts of a cycle are taken at its falling edge.
  always @(negedge clk_core) begin
    if (activity_on && !activity_armed) begin
      activity_armed  = 1;
      activity_cycles = 0;
      activity_start  = $realtime;
      adc_toggles     = 0;
      cor_toggles     = 0;
      seen_reads      = sram_activity_pkg::port_a_reads;
      seen_writes     = sram_activity_pkg::port_b_writes;
      seen_toggles    = sram_activity_pkg::port_b_toggles;
      first_reads     = sram_activity_pkg::port_a_reads;
      first_writes    = sram_activity_pkg::port_b_writes;
      first_toggles   = sram_activity_pkg::port_b_toggles;
      read_misses.delete();
      write_misses.delete();
      first_read_miss.delete();
      first_write_miss.delete();
      foreach (seen_reads[m]) begin
        read_misses.push_back(0);
        write_misses.push_back(0);
        first_read_miss.push_back(-1);
        first_write_miss.push_back(-1);
      end
    end
    else if (activity_on) begin
      activity_cycles++;
      adc_toggles += $countones(adc_data ^ last_adc);
      cor_toggles += $countones(cor_data ^ last_cor);
      foreach (seen_reads[m]) begin
        if (sram_activity_pkg::port_a_reads[m] - seen_reads[m] != 1) begin
          if (read_misses[m] == 0)
            first_read_miss[m] = core_cycle;
          read_misses[m]++;
        end
        if (sram_activity_pkg::port_b_writes[m] - seen_writes[m] != 1) begin
          if (write_misses[m] == 0)
            first_write_miss[m] = core_cycle;
          write_misses[m]++;
        end
      end
      seen_reads   = sram_activity_pkg::port_a_reads;
      seen_writes  = sram_activity_pkg::port_b_writes;
      seen_toggles = sram_activity_pkg::port_b_toggles;
      activity_end = $realtime;
    end
    last_adc = adc_data;
    last_cor = cor_data;
  end

  function automatic void report_activity();
    longint reads;
    longint writes;
    longint toggles;
    longint all_writes;
    longint all_toggles;
    int     missing_reads;
    int     missing_writes;
    string  name;
    activity_on    = 0;
    missing_reads  = 0;
    missing_writes = 0;
    if (!activity_armed || activity_cycles == 0 || seen_reads.size() == 0) begin
      fail($sformatf("bench: no macro activity counted (%0d macros)", seen_reads.size()));
      return;
    end
    all_writes  = 0;
    all_toggles = 0;
    $display("FIGURE sram_window_cycles %0d", activity_cycles);
    $display("FIGURE sram_window_from_ns %0.2f", activity_start);
    $display("FIGURE sram_window_to_ns %0.2f", activity_end);
    foreach (seen_reads[m]) begin
      name    = sram_activity_pkg::macro_name[m];
      reads   = seen_reads[m] - first_reads[m];
      writes  = seen_writes[m] - first_writes[m];
      toggles = seen_toggles[m] - first_toggles[m];
      all_writes  += writes;
      all_toggles += toggles;
      $display("FIGURE sram_%s_port_a_reads %0d", name, reads);
      $display("FIGURE sram_%s_port_b_writes %0d", name, writes);
      if (read_misses[m] > 0) begin
        $display("macro %s read on port A in %0d of %0d cycles, first missed in cycle %0d",
                 name, activity_cycles - read_misses[m], activity_cycles, first_read_miss[m]);
        missing_reads++;
      end
      if (write_misses[m] > 0) begin
        $display("macro %s wrote on port B in %0d of %0d cycles, first missed in cycle %0d",
                 name, activity_cycles - write_misses[m], activity_cycles, first_write_miss[m]);
        missing_writes++;
      end
    end
    if (missing_reads > 0)
      fail($sformatf("%0d of %0d macros missed port A reads in the workload window", missing_reads, seen_reads.size()));
    if (missing_writes > 0)
      fail($sformatf("%0d of %0d macros missed port B writes in the workload window", missing_writes, seen_reads.size()));
    $display("FIGURE adc_data_toggle_rate %0.4f", real'(adc_toggles) / real'(128 * activity_cycles));
    $display("FIGURE cor_data_toggle_rate %0.4f", real'(cor_toggles) / real'(160 * activity_cycles));
    if (all_writes > 0)
      $display("FIGURE sram_port_b_data_toggle_rate %0.4f", real'(all_toggles) / real'(32 * all_writes));
  endfunction

  // ---------------------------------------------------------------------------
  // Register port: handshake checks
  // ---------------------------------------------------------------------------

  logic        request_at_edge = 0;
  logic        ack_before      = 0;
  logic [31:0] rdata_at_ack;

  // The port is in reset from the third clk_reg edge after rst_reg_n falls
  // to the third edge after it rises. Its outputs are judged only once that
  // first reset has acted, because until then a power-up state such as
  // reg_ack low with reg_rdata set is legal.
  always @(posedge clk_reg) begin
    request_at_edge = reg_req;
    last_reg_edge   = $realtime;
    port_reset_line = {port_reset_line[1:0], rst_reg_n};
    port_in_reset   = !port_reset_line[2];
    if (port_in_reset)
      port_reset_done = 1;
  end

  always @(negedge clk_reg) begin
    if (checking && port_reset_done) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      else if (!reg_ack && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %h while reg_ack low", reg_rdata));
      if (port_in_reset && reg_ack)
        fail($sformatf("reg_ack high in the port reset, %0.1f ns after rst_reg_n fell", $realtime - port_reset_time));
      if (reg_ack && !ack_before && !request_at_edge && rst_reg_n)
        fail("reg_ack rose without a request");
      if (!reg_ack && ack_before && request_at_edge && !port_in_reset)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && ack_before && reg_rdata !== rdata_at_ack)
        fail("reg_rdata changed while reg_ack was high");
    end
    ack_before   = reg_ack;
    rdata_at_ack = reg_rdata;
  end

  // ---------------------------------------------------------------------------
  // Register port: transfers
  // ---------------------------------------------------------------------------

  task automatic wait_port_ready();
    while (!rst_reg_n || port_in_reset || reg_ack === 1'b1)
      @(negedge clk_reg);
  endtask

  // first clk_reg edge that samples a request raised at this time
  function automatic realtime first_reg_edge(realtime when);
    realtime first;
    first = REG_OFFSET + REG_PERIOD / 2.0;
    if (when < first)
      return first;
    return first + REG_PERIOD * ($floor((when - first) / REG_PERIOD) + 1);
  endfunction

  function automatic bit reset_entered(realtime from, realtime to);
    foreach (reset_enter[i])
      if (reset_enter[i] > from && reset_enter[i] < to)
        return 1;
    return 0;
  endfunction

  function automatic realtime first_reset_enter(realtime from, realtime to);
    foreach (reset_enter[i])
      if (reset_enter[i] > from && reset_enter[i] < to)
        return reset_enter[i];
    return 0.0;
  endfunction

  function automatic int resets_before(realtime when);
    int count;
    count = 0;
    foreach (reset_enter[i])
      if (reset_enter[i] < when)
        count++;
    return count;
  endfunction

  function automatic realtime reset_leave_after(realtime when);
    foreach (reset_enter[i])
      if (reset_enter[i] >= when)
        return (i < reset_leave.size()) ? reset_leave[i] : 1.0e12;
    return 1.0e12;
  endfunction

  function automatic bit request_in_reset(realtime when, output realtime leave);
    foreach (reset_enter[i])
      if (when >= reset_enter[i]) begin
        leave = (i < reset_leave.size()) ? reset_leave[i] : 1.0e12;
        if (when < leave)
          return 1;
      end
    return 0;
  endfunction

  task automatic serve_transfer(input bit write, input int address, input logic [31:0] value,
                                output logic [31:0] result);
    realtime leave;
    realtime entry;
    bit      waited;
    bit      erased;
    longint  deadline;

    wait_port_ready();

    hold_words    = write;
    hold_fires    = write && address >= 'h4000;
    reg_we        = write;
    reg_addr      = 16'(address);
    reg_wdata     = value;
    reg_req       = 1;
    request_time  = $realtime;
    request_cycle = core_cycle;

    read_options.delete();
    after_options.delete();
    read_address = address;
    read_resets  = resets_before(request_time);
    read_active  = !write;
    if (address < 'h4000) begin
      kernel_active       = 1;
      kernel_request_time = request_time;
    end

    outcome  = TRANSFER_DONE;
    deadline = core_cycle + 200000;
    do begin
      @(negedge clk_reg);
      if (drop_at_reset ? !rst_reg_n : port_in_reset)
        outcome = TRANSFER_ABORTED;
      if (core_cycle > deadline) begin
        fail($sformatf("no reg_ack for address %h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1 && outcome != TRANSFER_ABORTED);

    result        = reg_rdata;
    ack_time      = last_reg_edge;
    ack_cycle     = core_cycle - longint'(($realtime - ack_time) / core_period);
    read_active   = 0;
    kernel_active = 0;

    if (outcome == TRANSFER_ABORTED) begin
      reg_req    = 0;
      hold_words = 0;
      hold_fires = 0;
      return;
    end

    waited = request_in_reset(request_time, leave);
    erased = reset_entered(ack_time, $realtime + core_period);

    // core reset while the transfer was open
    if (result[31] && reset_entered(first_reg_edge(request_time), ack_time)) begin
      outcome = TRANSFER_RESET;
      if (result !== ERROR_FLAG)
        fail($sformatf("transfer to %h ended by a core reset returned %h", address, result));
    end
    else if (reset_entered(request_time, ack_time)) begin
      entry = first_reset_enter(request_time, ack_time);
      leave = reset_leave_after(entry);
      if (ack_time <= entry + ACK_REG * REG_PERIOD) begin
        if (write)
          check_write(address, value, result, 1);
        else
          check_read(address, result, read_options);
      end
      else if (ack_time > leave && first_reg_edge(request_time) > entry) begin
        if (write)
          check_write(address, value, result, erased);
        else
          check_read(address, result, after_options);
      end
      else
        fail($sformatf("transfer to %h open at a core reset ended normally (request %0.1f ns, reset %0.1f ns, acknowledge %0.1f ns)",
                       address, request_time, entry, ack_time));
    end
    else begin
      if (waited && ack_time <= leave)
        fail($sformatf("request to %h made during the core reset was answered before the core left reset (request %0.1f ns, acknowledge %0.1f ns, release %0.1f ns)",
                       address, request_time, ack_time, leave));
      if (write)
        check_write(address, value, result, erased);
      else
        check_read(address, result, read_options);
    end

    // request held after the acknowledge until the port enters reset
    if (hold_after_ack)
      for (int n = 0; n < 8 && !port_in_reset; n++)
        @(negedge clk_reg);

    reg_req    = 0;
    hold_words = 0;
    hold_fires = 0;

    while (reg_ack === 1'b1 && rst_reg_n)
      @(negedge clk_reg);
  endtask

  // Every call of a task with timing is expanded in the simulator build, so
  // one process runs all transfers and the transfer code is built once.
  typedef struct {
    bit          write;
    int          address;
    logic [31:0] value;
  } transfer_t;

  transfer_t   transfers [$];
  int          transfers_posted = 0;
  int          transfers_done   = 0;
  logic [31:0] transfer_result;
  event        transfer_posted;
  event        transfer_finished;

  initial begin
    transfer_t next;
    forever begin
      while (transfers.size() == 0)
        @(transfer_posted);
      next = transfers.pop_front();
      serve_transfer(next.write, next.address, next.value, transfer_result);
      transfers_done++;
      ->transfer_finished;
    end
  end

  task automatic reg_access(input bit write, input int address, input logic [31:0] value,
                            output logic [31:0] result);
    transfer_t request;
    int        ticket;
    request.write   = write;
    request.address = address;
    request.value   = value;
    transfers.push_back(request);
    transfers_posted++;
    ticket = transfers_posted;
    ->transfer_posted;
    while (transfers_done < ticket)
      @(transfer_finished);
    result = transfer_result;
  endtask

  // A register write that a core reset follows is cleared by it, and a
  // kernel write is kept.
  function automatic void check_write(int address, logic [31:0] value, logic [31:0] result, bit erased);
    bit error_flag;
    error_flag = model.write_error(address);
    if (result !== (error_flag ? ERROR_FLAG : 32'h0))
      fail($sformatf("write %h to %h returned %h, expected %h", value, address, result,
                     error_flag ? ERROR_FLAG : 0));
    if (error_flag)
      return;
    if (erased && address >= 'h4000)
      return;
    model.access_first = request_cycle;
    model.register_write(address, value);
  endfunction

  function automatic void check_read(int address, logic [31:0] result, int options [$]);
    string list;
    if (!check_reads)
      return;
    foreach (options[i])
      if (result === options[i])
        return;
    list = "";
    foreach (options[i])
      list = {list, $sformatf(" %h", options[i])};
    fail($sformatf("read of %h returned %h, expected one of:%s", address, result, list));
  endfunction

  task automatic reg_write(int address, logic [31:0] value);
    logic [31:0] result;
    reg_access(1, address, value, result);
    if (outcome != TRANSFER_DONE)
      fail($sformatf("write to %h did not complete normally", address));
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    reg_access(0, address, 0, value);
    if (outcome != TRANSFER_DONE)
      fail($sformatf("read of %h did not complete normally", address));
  endtask

  task automatic reg_check(int address);
    logic [31:0] value;
    reg_read(address, value);
  endtask

  // ---------------------------------------------------------------------------
  // Common tasks
  // ---------------------------------------------------------------------------

  function automatic int kernel_address(int g, int z, int s, int index);
    return (g << 12) | (z << 6) | (s << 4) | index;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_quiet();
    wait_cycles(LATENCY + 8);
  endtask

  task automatic traffic(bit on, int spacing = 4, int empty = 0);
    @(posedge clk_core);
    word_spacing  = spacing;
    empty_percent = empty;
    if (on) begin
      next_word = core_cycle + 2;
      if (model.grid_set)
        while ((next_word - model.grid_origin) % 4 != 0)
          next_word++;
    end
    traffic_on = on;
  endtask

  task automatic fires(int period, int zones [$]);
    @(posedge clk_core);
    fire_zones  = zones;
    fire_index  = 0;
    fire_period = period;
    next_fire   = core_cycle + 1;
  endtask

  task automatic fire_once(int zone);
    @(posedge clk_core);
    forced_zone = zone;
    forced_fires.push_back(core_cycle + 2);
    wait_cycles(3);
  endtask

  // strobe from the next cycle at a slot phase, or at once for phase -1
  task automatic strobe_at(int phase, int length, int zone, int later_zone);
    strobe_t entry;
    @(posedge clk_core);
    entry.first = core_cycle + 2;
    if (phase >= 0)
      while ((entry.first - model.grid_origin) % 4 != phase)
        entry.first++;
    entry.length     = length;
    entry.zone       = zone;
    entry.change     = 1;
    entry.later_zone = later_zone;
    strobes.push_back(entry);
    wait_cycles(int'(entry.first - core_cycle) + length + 1);
  endtask

  // two strobes with gap cycles low between them
  task automatic strobe_pair(int phase, int first_length, int gap, int second_length,
                             int first_zone, int second_zone);
    strobe_t entry;
    @(posedge clk_core);
    entry.first = core_cycle + 2;
    while ((entry.first - model.grid_origin) % 4 != phase)
      entry.first++;
    entry.length     = first_length;
    entry.zone       = first_zone;
    entry.change     = first_length;
    entry.later_zone = first_zone;
    strobes.push_back(entry);
    entry.first     += first_length + gap;
    entry.length     = second_length;
    entry.zone       = second_zone;
    entry.change     = second_length;
    entry.later_zone = second_zone;
    strobes.push_back(entry);
    wait_cycles(int'(entry.first - core_cycle) + second_length + 1);
  endtask

  // read whose answer may be the old or the written value
  task automatic resolve_write(int address, logic [31:0] written);
    logic [31:0] value;
    int          old_options [$];
    bit          old;
    check_reads = 0;
    reg_read(address, value);
    check_reads = 1;
    old_options = read_options;
    old         = 0;
    foreach (old_options[i])
      if (value === old_options[i])
        old = 1;
    if (!old) begin
      model.register_write(address, written);
      read_options.delete();
      model.read_options(address, read_options);
      check_read(address, value, read_options);
    end
  endtask

  task automatic core_reset(int length);
    @(posedge clk_core);
    core_reset_left = length;
    wait_cycles(length + RESET_DELAY + 1);
  endtask

  task automatic port_reset(int length);
    @(posedge clk_core);
    port_reset_left = length;
    wait_cycles(length + 1);
  endtask

  task automatic set_dark(int low, int high);
    for (int c = 0; c < CHANNELS; c++)
      reg_write(ADDR_DARK + c, $urandom_range(low, high));
  endtask

  task automatic load_random_kernels(int count, int zones [$], int limit);
    for (int n = 0; n < count; n++) begin
      int value;
      value = $urandom_range(0, 2 * limit) - limit;
      if (n % 11 == 5)
        value = (n % 2) ? 511 : -512;
      reg_write(kernel_address($urandom_range(0, 3), zones[n % zones.size()], $urandom_range(0, 3),
                               $urandom_range(0, 4*TAPS - 1)), value);
    end
  endtask

  task automatic check_kernel_word(int g, int z, int s);
    for (int i = 0; i < 4*TAPS; i++)
      reg_check(kernel_address(g, z, s, i));
  endtask

  task automatic check_monitors();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_check(ADDR_MONITOR + 4*c);
      reg_check(ADDR_MONITOR + 4*c + 1);
      reg_check(ADDR_MONITOR + 4*c + 2);
    end
  endtask

  task automatic check_registers();
    reg_check(ADDR_CTRL);
    reg_check(ADDR_WIN_START);
    reg_check(ADDR_WIN_LEN);
    reg_check(ADDR_MU);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SKIP_COUNT);
    reg_check(ADDR_BIST_FAIL);
  endtask

  task automatic calibration(int start, int length, int step, bit enable);
    reg_write(ADDR_WIN_START, start);
    reg_write(ADDR_WIN_LEN, length);
    reg_write(ADDR_MU, step);
    reg_write(ADDR_CTRL, enable);
  endtask

  // BIST from the start write to the first idle status read
  task automatic run_bist(output longint low, output longint high);
    logic [31:0] status;
    reg_write(ADDR_CTRL, 32'h2 | model.cal_en);
    low = core_cycle;
    wait_cycles(int'(model.bist_start_first + BIST_MIN_CYCLES - 100 - core_cycle));
    do begin
      wait_cycles(20);
      reg_read(ADDR_STATUS, status);
      if (status[1])
        low = request_cycle;
      if (core_cycle > model.bist_start_cycle + BIST_MAX_CYCLES + 200) begin
        fail("BIST never ended");
        finish_run();
      end
    end while (status[1]);
    high = ack_cycle;
    model.bist_seen_ended(low, high);
    $display("BIST ended between cycles %0d and %0d after its start", low - model.bist_start_cycle,
             high - model.bist_start_first);
    wait_cycles(BIST_TAIL + 8);
    model.word_mark = WORD_NORMAL;
  endtask

  task automatic start_up();
    longint low;
    longint high;
    wait_cycles(6);
    checking = 1;
    wait_cycles(40);
    run_bist(low, high);
    reg_write(ADDR_STATUS, 32'h4);
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Stuck macro bits
  // ---------------------------------------------------------------------------

  function automatic int find_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // The SRAM model holds a bit at 0 in the macro that +sram_stuck names, and
  // at 1 in the one that +sram_stuck_high names. Those groups get dark
  // samples only, so their outputs and updates are 0 whatever the bits do
  // to their kernels, and BIST must flag those macros.
  function automatic int read_stuck_bit(string name);
    string setting;
    int    group_at;
    int    macro_at;
    int    group;
    if (!$value$plusargs({name, "=%s"}, setting))
      return 0;
    group_at = find_text(setting, "u_group");
    macro_at = find_text(setting, "macro[");
    if (group_at < 0 || macro_at < 0) begin
      fail($sformatf("bench: no group and macro in +%s=%s", name, setting));
      return 0;
    end
    group               = setting.getc(group_at + 7) - "0";
    stuck_groups[group] = 1;
    return 1 << (5 * group + setting.getc(macro_at + 6) - "0");
  endfunction

  function automatic void read_stuck_bits();
    model.bist_fail_early    = read_stuck_bit("sram_stuck_high");
    model.bist_fail_expected = read_stuck_bit("sram_stuck") | model.bist_fail_early;
    if (model.bist_fail_expected != 0)
      $display("stuck bits expected in BIST_FAIL %h", model.bist_fail_expected);
  endfunction

  // ---------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------

  // In test mode clk_core clocks the port, so its outputs may change only on
  // a rising clk_core edge.
  always @(reg_ack or reg_rdata)
    if (test_mode && rst_reg_n && rst_core_n && clk_core !== 1'b1)
      fail($sformatf("reg_ack %b reg_rdata %h changed after a falling clk_core edge in test mode", reg_ack, reg_rdata));

  task automatic wait_test_ack(logic level, string what);
    int cycles;
    cycles = 0;
    while (reg_ack !== level) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("test mode %s: reg_ack never went to %b", what, level));
        finish_run();
      end
    end
  endtask

  task automatic test_mode_access(bit write, int address, logic [31:0] value, logic [31:0] expected);
    string what;
    what = $sformatf("%s of %h", write ? "write" : "read", address);
    @(negedge clk_core);
    reg_we    = write;
    reg_addr  = 16'(address);
    reg_wdata = value;
    reg_req   = 1;
    wait_test_ack(1, what);
    if (reg_rdata !== expected)
      fail($sformatf("test mode %s returned %h, expected %h", what, reg_rdata, expected));
    reg_req = 0;
    wait_test_ack(0, what);
  endtask

  // Both resets act straight from the pins in test mode, so the register
  // checks of the bench, which count clk_reg edges, are off here.
  task automatic test_mode_transfers();
    traffic(0);
    fires(0, '{0});
    wait_quiet();
    checking = 0;
    @(negedge clk_core);
    core_reset_left = 12;
    port_reset_left = 12;
    wait_cycles(4);
    test_mode = 1;
    wait_cycles(20);
    test_mode_access(0, ADDR_DARK + 5, 0, 0);
    test_mode_access(1, ADDR_DARK + 5, 32'h5A, 0);
    test_mode_access(0, ADDR_DARK + 5, 0, 32'h5A);
    test_mode_access(0, ADDR_CTRL, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // steady traffic over several zones
  task automatic test_steady();
    start_up();
    set_dark(0, 30);
    load_random_kernels(64, '{1, 34, 3, 60}, 120);
    data_mode = DATA_RANDOM;
    traffic(1);
    fires(96, '{1, 34, 3, 60, 34});
    wait_cycles(1200);
    for (int n = 0; n < 6; n++)
      reg_check(kernel_address(n % 4, n % 2 ? 34 : 60, n % 4, 3 * n));
    reg_check(ADDR_SKIP_COUNT);

    data_mode = DATA_LOW;
    fires(40, '{3, 1});
    wait_cycles(600);

    traffic(0);
    fires(0, '{0});
    wait_quiet();
    reg_check(ADDR_STATUS);
    if (model.latency_seen != LATENCY)
      fail($sformatf("latency %0d", model.latency_seen));
  endtask

  // word spacings, off-grid words and empty slots
  task automatic test_spacing();
    int spacings [6] = '{4, 5, 6, 7, 8, 10};
    start_up();
    set_dark(0, 10);
    for (int s = 0; s < SOURCES; s++)
      for (int i = 0; i < 4*TAPS; i++)
        reg_write(kernel_address(s, 0, s, i), $urandom_range(0, 200) - 100);
    load_random_kernels(16, '{0}, 300);
    data_mode = DATA_RANDOM;

    foreach (spacings[n]) begin
      if (n == 3) begin
        traffic(0);
        wait_quiet();
        core_reset(5);
        set_dark(0, 10);
      end
      traffic(1, spacings[n]);
      wait_cycles(40 * spacings[n]);
      traffic(0);
      wait_quiet();
      reg_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, 32'h0);
      reg_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, 32'h1);
      reg_check(ADDR_STATUS);
    end

    traffic(1, 4, 40);
    wait_cycles(400);
    traffic(1, 4, 0);
    gap_pattern = '{0, 2, 0, 0, 3, 1};
    wait_cycles(400);
    gap_pattern.delete();
    traffic(0);
    wait_quiet();
  endtask

  // calibration windows compared bit for bit
  task automatic test_calib();
    start_up();
    set_dark(0, 20);
    load_random_kernels(24, '{4, 5}, 60);
    calibration(1, 30, 3, 1);
    data_mode = DATA_RANDOM;

    // back-to-back calibration words, zone changes and fires inside windows
    traffic(1);
    fires(100, '{4, 5, 4});
    wait_cycles(700);

    // gaps of one and two slots
    gap_pattern = '{0, 1, 0, 2, 0, 0, 1, 2};
    wait_cycles(700);
    gap_pattern.delete();

    // back-to-back windows in one zone
    fires(0, '{0});
    wait_cycles(200);
    calibration(0, 20, 1, 1);
    fires(80, '{5});
    wait_cycles(900);

    // monitors after the last window
    fires(0, '{0});
    reg_write(ADDR_CTRL, 0);
    wait_cycles(160);
    traffic(0);
    wait_quiet();
    check_monitors();
    check_kernel_word(1, 5, 2);
    check_kernel_word(3, 4, 0);
    check_kernel_word(0, 5, 3);

    // a window without slots clears the monitors
    calibration(0, 0, 1, 1);
    traffic(1);
    fire_once(4);
    wait_cycles(60);
    check_monitors();

    // a window replaced by a fire one cycle later, in the same slot, has no
    // slots either, and the monitors read 0 while the next one is open
    calibration(0, 12, 1, 1);
    fire_once(5);
    wait_cycles(100);
    calibration(0, 1000, 1, 1);
    begin
      longint first;
      @(posedge clk_core);
      first = core_cycle + 2;
      while ((first + 4 - model.grid_origin) % 4 != 2)
        first++;
      forced_zone = 4;
      forced_fires.push_back(first);
      forced_fires.push_back(first + 1);
    end
    wait_cycles(40);
    check_monitors();
    reg_write(ADDR_CTRL, 0);
    fire_once(4);
    wait_cycles(40);
    traffic(0);
    wait_quiet();
  endtask

  // kernel port, register map and the stale update base
  task automatic test_kernel();
    int unmapped [] = '{'h4007, 'h40FF, 'h4110, 'h41FF, 'h4203, 'h422F, 'h4240, 'h5000, 'h8000, 'hFFFF};
    int addresses [8];

    start_up();

    // back-to-back kernel writes and readbacks in different groups
    for (int n = 0; n < 8; n++)
      addresses[n] = kernel_address(n % 4, 10 + 7 * n, (n * 3) % 4, (n * 5) % (4*TAPS));
    for (int n = 0; n < 8; n++)
      reg_write(addresses[n], 32'hFFFF_FC00 | (n * 97 + 3));
    for (int n = 0; n < 8; n++)
      reg_check(addresses[n]);
    for (int n = 0; n < 8; n++) begin
      reg_write(addresses[n], n % 2 ? 32'h0000_0200 : 32'h0000_01FF);
      reg_check(addresses[n]);
      reg_check(addresses[(n + 3) % 8]);
    end

    // register map
    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
    reg_write(ADDR_WIN_START, 32'hFFFF_FFFF);
    reg_write(ADDR_WIN_LEN, 32'hFFFF_F5A5);
    reg_write(ADDR_MU, 32'hFFFF_FFFA);
    reg_write(ADDR_SKIP_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFA);
    check_registers();
    for (int c = 0; c < CHANNELS; c++)
      reg_write(ADDR_DARK + c, 32'hFFFF_FF00 | (c * 17));
    for (int c = 0; c < CHANNELS; c++)
      reg_check(ADDR_DARK + c);
    reg_write(ADDR_MONITOR + 5, 32'hFFFF_FFFF);
    reg_check(ADDR_MONITOR + 5);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    check_registers();

    // window, register write, window on the same zone
    set_dark(0, 15);
    calibration(0, 12, 2, 1);
    data_mode = DATA_RANDOM;
    traffic(1);
    fire_once(7);
    wait_cycles(80);
    reg_write(kernel_address(2, 7, 1, 6), 32'h0000_0123);
    reg_write(kernel_address(0, 7, 0, 1), 32'h0000_0301);
    fire_once(7);
    wait_cycles(80);
    traffic(0);
    wait_quiet();
    reg_check(kernel_address(2, 7, 1, 6));
    reg_check(kernel_address(0, 7, 0, 1));
    check_kernel_word(2, 7, 1);

    // Port A reads every word of the zone in turn, so some of these writes
    // meet the word that it reads in that cycle and must be held.
    for (int n = 0; n < 16; n++)
      reg_write(kernel_address(n % 4, 7, n / 4, (5 * n + 2) % (4*TAPS)), 32'h0000_0100 + 23 * n);
    for (int n = 0; n < 16; n++)
      reg_check(kernel_address(n % 4, 7, n / 4, (5 * n + 2) % (4*TAPS)));

    // every register cleared by a core reset, kernels kept
    core_reset(4);
    check_registers();
    for (int c = 0; c < CHANNELS; c += 5)
      reg_check(ADDR_DARK + c);
    reg_check(ADDR_MONITOR + 9);
    for (int n = 0; n < 8; n++)
      reg_check(addresses[n]);
  endtask

  // kernel access against continuous calibration
  task automatic check_completion(string what);
    longint bound;
    bound = model.last_window_end + 13 + 40 + longint'(ACK_REG * REG_PERIOD / core_period) + 1;
    if (ack_cycle > bound)
      fail($sformatf("%s answered at cycle %0d, window ended at %0d", what, ack_cycle, model.last_window_end));
  endtask

  task automatic test_starve();
    start_up();
    set_dark(0, 10);
    load_random_kernels(12, '{3}, 80);
    calibration(0, 100, 4, 1);
    data_mode = DATA_RANDOM;
    traffic(1);

    // every fire reopens the window until a kernel access is pending
    for (int n = 0; n < 3; n++) begin
      fires(120, '{3});
      wait_cycles(3);
      reg_check(kernel_address(n, 3, n, 2 + n));
      check_completion("kernel read");
      fires(0, '{0});
      wait_cycles(30);
      reg_check(ADDR_SKIP_COUNT);
    end
    reg_write(kernel_address(1, 3, 2, 5), 32'h0000_0155);
    reg_check(ADDR_SKIP_COUNT);

    // fires without cal_en are never skipped, and an open window runs on
    fire_once(3);
    reg_write(ADDR_CTRL, 0);
    fork
      reg_check(kernel_address(2, 3, 0, 7));
      begin
        wait_cycles(80);
        fire_once(2);
      end
    join
    reg_check(ADDR_SKIP_COUNT);
    calibration(0, 100, 4, 1);

    // windows are counted in slots, so a window without samples still ends
    traffic(0);
    calibration(2, 50, 4, 1);
    fire_once(3);
    wait_cycles(10);
    reg_check(kernel_address(1, 3, 2, 5));
    check_completion("kernel read without samples");
    reg_write(ADDR_SKIP_COUNT, 0);
    reg_check(ADDR_SKIP_COUNT);
    check_monitors();
    traffic(1);
    wait_cycles(200);
    traffic(0);
    wait_quiet();
  endtask

  // core reset in every cycle of a register write
  task automatic test_reset_core();
    start_up();

    // a core reset in every cycle of a register write
    for (int offset = 0; offset < 60; offset++) begin
      bit kernel;
      int address;
      int first;
      kernel  = offset % 2;
      address = kernel ? kernel_address(offset % 4, 20, 1, offset % 16) : ADDR_WIN_LEN;
      first   = 32'h100 + offset;
      fork
        begin
          logic [31:0] result;
          reg_access(1, address, first, result);
        end
        begin
          @(posedge reg_req);
          wait_cycles(offset);
          core_reset_left = 4;
        end
      join
      wait_cycles(8);
      if (outcome == TRANSFER_RESET)
        resolve_write(address, first);
      reg_write(address, 32'h055 + offset);
      reg_check(address);
    end

    // a core reset in every cycle of a kernel read, then a read in the first
    // cycle after the core leaves reset
    for (int n = 0; n < 16; n++)
      reg_write(kernel_address(n % 4, 22, n / 4, (7 * n) % 16), 32'h0000_0155 + 37 * n);
    for (int offset = 0; offset < 60; offset++) begin
      int address;
      address = kernel_address(offset % 4, 22, (offset / 4) % 4, (7 * (offset % 16)) % 16);
      fork
        begin
          logic [31:0] result;
          reg_access(0, address, 0, result);
        end
        begin
          @(posedge reg_req);
          wait_cycles(offset);
          core_reset_left = 4;
        end
      join
      while (core_reset_left > 0 || !rst_core_n || model.ignoring())
        @(posedge clk_core);
      reg_check(address);
    end

    // a request raised just before or while the core enters reset
    for (int lead = 0; lead < 40; lead++) begin
      int          address;
      logic [31:0] result;
      address = (lead % 2) ? kernel_address(lead % 4, 21, 2, lead % 16) : ADDR_MU;
      @(posedge clk_core);
      core_reset_left = 4;
      wait_cycles(lead);
      reg_access(1, address, 32'h3C0 + lead, result);
      wait_cycles(8);
      if (outcome == TRANSFER_RESET)
        resolve_write(address, 32'h3C0 + lead);
      reg_check(address);
    end
  endtask

  // core reset across calibration windows
  task automatic test_reset_cal();
    int zone;
    start_up();
    for (int n = 0; n < 8; n++) begin
      zone = 12 + n;
      set_dark(0, 30);
      calibration(0, 400, 2, 1);
      group_mask = n % 2 ? 4'b1001 : 4'b0110;
      data_mode  = DATA_RANDOM;
      traffic(1);
      fire_once(zone);
      wait_cycles(200 + 37 * n);
      core_reset(4 + n % 3);
      traffic(0);
      wait_cycles(20);
      $display("core reset in zone %0d after %0d calibration words", zone, model.calibration_words);
      for (int g = 0; g < GROUPS; g++)
        for (int s = 0; s < SOURCES; s++)
          if (model.word_uncertain(g, zone, s))
            read_back_word(g, zone, s);
      if (model.zone_uncertain[zone])
        fail($sformatf("zone %0d still uncertain after read back", zone));

      // the first window after the reset, on the same zone
      set_dark(0, 30);
      calibration(0, 20, 2, 1);
      traffic(1);
      fire_once(zone);
      wait_cycles(120);
      traffic(0);
      wait_quiet();
      check_kernel_word(n % 4, zone, (n + 1) % 4);
    end
    group_mask = 4'hF;
  endtask

  task automatic read_back_word(int g, int z, int s);
    logic [31:0] value;
    int          values [MAX_COEFFS];
    check_reads = 0;
    for (int i = 0; i < 4*TAPS; i++) begin
      reg_access(0, kernel_address(g, z, s, i), 0, value);
      values[i] = int'($signed(value[9:0]));
      if (value[31] || value[30:10] != {21{value[9]}})
        fail($sformatf("kernel read %h", value));
    end
    check_reads = 1;
    if (!model.resolve_word(g, z, s, values))
      fail($sformatf("kernel word group %0d zone %0d source %0d is no allowed outcome of the reset", g, z, s));
  endtask

  // BIST during traffic
  task automatic test_bist();
    longint      low;
    longint      high;
    logic [31:0] value;
    start_up();
    set_dark(0, 20);
    load_random_kernels(20, '{6, 7}, 100);
    calibration(0, 100, 3, 1);
    data_mode = DATA_RANDOM;
    traffic(1);
    fires(160, '{6, 7});
    wait_cycles(500);
    fires(0, '{0});
    fire_once(6);

    reg_write(ADDR_CTRL, 32'h3);
    $display("BIST started in cycle %0d", model.bist_start_cycle);
    wait_cycles(300);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_BIST_FAIL);
    reg_write(kernel_address(1, 6, 1, 1), 32'h0000_0011);
    reg_check(kernel_address(1, 6, 1, 1));
    reg_write(ADDR_CTRL, 32'h2);
    reg_write(ADDR_CTRL, 32'h0);
    for (int c = 0; c < CHANNELS; c += 3)
      reg_check(ADDR_MONITOR + 4*c + 1);
    if (core_cycle > model.bist_start_first + BIST_MIN_CYCLES - 500)
      fail("bench: checks during BIST took too long");
    while (core_cycle < model.bist_start_first + BIST_MIN_CYCLES - 500)
      @(posedge clk_core);

    // samples at dark while the end of BIST is unknown
    data_mode       = DATA_ZERO;
    model.word_mark = WORD_MAYBE;
    low             = core_cycle;
    begin
      logic [31:0] status;
      do begin
        wait_cycles(60);
        reg_read(ADDR_STATUS, status);
        if (status[1])
          low = request_cycle;
      end while (status[1] && core_cycle < model.bist_start_cycle + BIST_MAX_CYCLES + 200);
      if (status[1])
        fail("BIST never ended");
      high = ack_cycle;
      model.bist_seen_ended(low, high);
    end
    wait_cycles(int'(high + BIST_TAIL + 2 - core_cycle) > 0 ? int'(high + BIST_TAIL + 2 - core_cycle) : 1);
    model.word_mark = WORD_NORMAL;
    data_mode       = DATA_RANDOM;
    wait_cycles(LATENCY + 4);
    model.check_bist_tail(low, high);
    $display("BIST ended between cycles %0d and %0d of %0d", low, high, model.bist_start_cycle);

    reg_check(ADDR_STATUS);
    reg_check(ADDR_BIST_FAIL);
    reg_write(ADDR_STATUS, 32'h4);
    reg_check(ADDR_STATUS);
    check_kernel_word(1, 6, 1);
    check_kernel_word(2, 7, 3);
    wait_cycles(200);

    // kernels reloaded
    load_random_kernels(20, '{6, 7}, 100);
    fires(120, '{7, 6});
    wait_cycles(600);
    traffic(0);
    fires(0, '{0});
    wait_quiet();
    reg_read(ADDR_BIST_FAIL, value);
  endtask

  // each reset alone and both together
  task automatic test_resets();
    logic [31:0] value;
    start_up();
    set_dark(0, 20);
    load_random_kernels(16, '{0, 1, 2}, 100);
    data_mode = DATA_RANDOM;
    traffic(1);
    fires(100, '{1, 2, 0});
    wait_cycles(300);

    // core reset alone in traffic, then a word, a fire and a request in its first cycle
    release_words = '{RESET_DELAY};
    release_fires = '{RESET_DELAY};
    forced_zone   = 2;
    core_reset_left = 5;
    @(negedge rst_core_n);
    @(posedge rst_core_n);
    while (core_cycle < release_cycle + RESET_DELAY)
      @(posedge clk_core);
    reg_check(ADDR_CTRL);
    traffic(0);
    fires(0, '{0});
    wait_quiet();
    reg_check(ADDR_STATUS);
    set_dark(0, 20);
    traffic(1);
    wait_cycles(200);

    // port reset alone in traffic, then a request in its first cycle
    port_reset_left = 27;
    wait_cycles(28);
    reg_check(ADDR_DARK + 3);
    wait_cycles(100);

    // a request raised and dropped inside the port reset is ignored
    port_reset_left = 60;
    while (!port_in_reset)
      @(negedge clk_reg);
    reg_we    = 1;
    reg_addr  = 16'(ADDR_DARK + 3);
    reg_wdata = 32'hFF;
    reg_req   = 1;
    repeat (2)
      @(negedge clk_reg);
    reg_req   = 0;
    wait_port_ready();
    reg_check(ADDR_DARK + 3);

    // a word and a fire in the last cycle of the reset are ignored, and a
    // request during the reset waits
    traffic(0);
    wait_quiet();
    release_words   = '{RESET_DELAY - 1, RESET_DELAY + 2};
    release_fires   = '{RESET_DELAY - 1};
    forced_zone     = 5;
    core_reset_left = 40;
    wait_cycles(30);
    reg_check(ADDR_WIN_START);
    wait_cycles(40);
    traffic(1);
    wait_cycles(100);

    // port reset while the core completes a long kernel access
    $display("port reset during a kernel access");
    calibration(0, 60, 3, 1);
    traffic(1);
    fire_once(2);
    wait_cycles(20);
    fork
      begin
        logic [31:0] result;
        reg_access(1, kernel_address(3, 2, 1, 9), 32'h0000_0077, result);
        if (outcome != TRANSFER_ABORTED)
          fail("kernel write was answered during the port reset");
      end
      begin
        @(posedge reg_req);
        wait_cycles(int'(8 * REG_PERIOD / core_period));
        port_reset_left  = 27;
        deferred_address = kernel_address(3, 2, 1, 9);
        deferred_value   = 32'h77;
        deferred_write   = 1;
      end
    join
    test_holds = 1;
    wait_port_ready();
    reg_access(0, kernel_address(3, 2, 1, 9), 0, value);
    if (ack_cycle <= model.last_window_end)
      fail("request after the port reset answered before the old access finished");
    test_holds = 0;
    traffic(0);
    wait_quiet();
    reg_check(ADDR_STATUS);

    // the port on clk_core in test mode
    test_mode_transfers();
  endtask

  // both resets at their minimum length
  task automatic test_reset_min();
    logic [31:0] value;
    start_up();
    set_dark(0, 20);
    load_random_kernels(16, '{0, 1, 2}, 100);
    data_mode = DATA_RANDOM;
    traffic(1);
    fires(100, '{1, 2, 0});
    wait_cycles(300);

    // port reset alone during traffic and a transfer
    fork
      reg_access(0, ADDR_MONITOR + 2, 0, value);
      begin
        @(posedge reg_req);
        wait_cycles(9);
        port_reset_left = 27;
      end
    join
    wait_port_ready();
    reg_check(ADDR_STATUS);
    wait_cycles(100);

    // both resets at their minimum length, from random states, stepped
    // through every clk_reg cycle of a transfer
    for (int n = 0; n < 48; n++) begin
      int which;
      int offset;
      int mu_value;
      which         = n % 3;
      offset        = 6 * (n / 3);
      mu_value      = 1 + n % 15;
      drop_at_reset = (n / 3) % 2;
      $display("reset case %0d: %s, %0d cycles into a transfer", n, which == 0 ? "core" : which == 1 ? "port" : "both", offset);
      traffic(1, 4, $urandom_range(0, 30));
      fires($urandom_range(30, 90), '{0, 1, 2});
      wait_cycles($urandom_range(20, 200));
      fork
        begin
          logic [31:0] result;
          reg_access(n % 2, n % 2 ? ADDR_MU : ADDR_WIN_START, n % 2 ? mu_value : 0, result);
        end
        begin
          @(posedge reg_req);
          wait_cycles(offset);
          if (which != 1)
            core_reset_left = 4;
          if (which != 0)
            port_reset_left = 27;
        end
      join
      wait_cycles(30);
      wait_port_ready();
      if (outcome != TRANSFER_DONE && n % 2)
        resolve_write(ADDR_MU, mu_value);
      traffic(0);
      fires(0, '{0});
      wait_quiet();
      set_dark(0, 20);
      check_registers();
    end

    // port reset while reg_ack is high, which stays high until the port
    // enters reset
    drop_at_reset  = 0;
    hold_after_ack = 1;
    for (int n = 0; n < 8; n++) begin
      fork
        reg_check(ADDR_DARK + n);
        begin
          @(posedge reg_ack);
          wait_cycles(n);
          port_reset_left = 27;
        end
      join
      wait_port_ready();
    end
    drop_at_reset  = 1;
    hold_after_ack = 0;
    reg_check(ADDR_STATUS);

    traffic(0);
    fires(0, '{0});
    wait_quiet();
    reset_during_bist();
  endtask

  // A core reset at its minimum length in the port A half and in the port B
  // half of a BIST run, then register reads in the first cycle after it and a
  // full BIST. The aborted run leaves the kernels undefined, so no samples
  // are sent until the full run has cleared them.
  task automatic reset_during_bist();
    longint low;
    longint high;
    int     points [2];
    points[0] = $urandom_range(200, 2400);
    points[1] = $urandom_range(2900, 5000);
    foreach (points[n]) begin
      reg_write(ADDR_CTRL, 32'h2);
      wait_cycles(int'(model.bist_start_first + points[n] - core_cycle));
      reg_check(ADDR_STATUS);
      $display("core reset %0d cycles into BIST", core_cycle - model.bist_start_first);
      core_reset(4);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_BIST_FAIL);
      reg_check(ADDR_CTRL);
      run_bist(low, high);
      reg_check(ADDR_BIST_FAIL);
      reg_write(ADDR_STATUS, 32'h4);
    end
    set_dark(0, 20);
    data_mode = DATA_RANDOM;
    traffic(1);
    fires(100, '{1, 2});
    wait_cycles(300);
    traffic(0);
    fires(0, '{0});
    wait_quiet();
  endtask

  // power-virus workload
  task automatic test_workload();
    longint first_words;
    longint first_cycle;
    longint words;
    longint cycles;
    start_up();
    reg_write(ADDR_CTRL, 32'h0);
    for (int g = 0; g < GROUPS; g++)
      for (int s = 0; s < SOURCES; s++)
        for (int i = 0; i < 4*TAPS; i++)
          reg_write(kernel_address(g, 9, s, i), ((g + s + i) % 2) ? 32'h2AA : 32'h155);
    calibration(0, 4000, 1, 1);
    data_mode = DATA_ALTERNATE;
    traffic(1);
    fires(400, '{9});
    wait_cycles(100);

    first_words = model.words_out;
    first_cycle = model.last_out_cycle;
    activity_on = 1;
    while (core_cycle < first_cycle + 4000) begin
      reg_check(ADDR_MONITOR + 4 * $urandom_range(0, 15) + $urandom_range(0, 2));
      reg_check(ADDR_STATUS);
    end
    report_activity();
    words  = model.words_out - first_words;
    cycles = model.last_out_cycle - first_cycle;
    $display("FIGURE cycles_per_word %0.2f", real'(cycles) / real'(words));
    $display("FIGURE latency_cycles %0d", model.latency_seen);
    if (real'(cycles) / real'(words) > 4.0)
      fail("throughput below one word every 4 cycles");

    fires(0, '{0});
    traffic(0);
    wait_quiet();
  endtask

  // monitors of three channels
  task automatic check_monitor_sample();
    reg_check(ADDR_MONITOR + 1);
    reg_check(ADDR_MONITOR + 4*6);
    reg_check(ADDR_MONITOR + 4*13 + 2);
  endtask

  // strobes of 1 to 4 cycles under the rising-edge fire rule
  task automatic test_strobe();
    int     zones [8] = '{40, 41, 42, 43, 44, 45, 46, 47};
    int     pairs [8][4] = '{'{1, 1, 1, 1}, '{2, 1, 1, 1}, '{3, 1, 1, 1}, '{0, 2, 1, 3},
                             '{1, 4, 1, 4}, '{2, 1, 0, 1}, '{1, 2, 0, 2}, '{0, 1, 0, 3}};
    longint low;
    longint high;
    if (!model.fire_edge) begin
      fail("bench: test strobe needs +fire_edge");
      return;
    end
    start_up();
    set_dark(0, 20);
    load_random_kernels(120, '{0, 30, 31, 32, 33, 34, 35, 36, 37, 40, 41, 42, 43, 44, 45, 46, 47, 60, 61, 62}, 150);
    data_mode = DATA_RANDOM;
    traffic(1);
    wait_cycles(40);

    // A strobe held across the core reset release gives one fire, in the
    // first cycle out of reset, and a strobe that ends inside gives none.
    // The last strobe rises in the last cycle in reset and changes its zone
    // in the fire cycle, and the others change it in the cycle after.
    $display("strobes across a core reset release from cycle %0d", core_cycle);
    for (int lead = 0; lead < 5; lead++) begin
      strobe_t entry;
      entry.first      = lead < 4 ? lead : RESET_DELAY - 1;
      entry.length     = lead < 4 ? 4 : 2;
      entry.zone       = 30 + lead;
      entry.change     = RESET_DELAY + 1 - lead;
      entry.later_zone = 35 + lead % 3;
      release_strobes.push_back(entry);
      release_words = '{RESET_DELAY + lead % 2};
      traffic(0);
      wait_quiet();
      core_reset(4);
      traffic(1);
      wait_cycles(60);
    end

    // a strobe held across the grid's first cycle opens no window
    $display("strobes across the grid's first cycle from cycle %0d", core_cycle);
    for (int lead = 1; lead < 4; lead++) begin
      strobe_t entry;
      traffic(0);
      wait_quiet();
      core_reset(4);
      set_dark(0, 20);
      calibration(0, 8, 1, 1);
      @(posedge clk_core);
      entry.first      = core_cycle + 2;
      entry.length     = 4;
      entry.zone       = 30 + lead;
      entry.change     = 1;
      entry.later_zone = 34 + lead;
      strobes.push_back(entry);
      forced_words.push_back(entry.first + lead);
      wait_cycles(8);
      traffic(1);
      wait_cycles(80);
      check_monitor_sample();
    end

    // every length at every slot phase, the zone moving after the first cycle
    $display("strobes of 1 to 4 cycles from cycle %0d", core_cycle);
    calibration(1, 5, 2, 1);
    for (int length = 1; length <= 4; length++)
      for (int phase = 0; phase < 4; phase++) begin
        strobe_at(phase, length, zones[(length + phase) % 8], zones[(length + phase + 3) % 8]);
        wait_cycles(10 + 4 * phase);
      end
    wait_cycles(40);
    check_monitors();
    reg_check(ADDR_SKIP_COUNT);

    // Strobes one low cycle apart give two fires, which can fall in one slot,
    // and strobes with no low cycle between them give one.
    $display("strobe pairs from cycle %0d", core_cycle);
    calibration(0, 1000, 1, 1);
    foreach (pairs[n]) begin
      strobe_pair(pairs[n][0], pairs[n][1], pairs[n][2], pairs[n][3], zones[n], zones[(n + 5) % 8]);
      wait_cycles(40);
      check_monitor_sample();
    end
    reg_write(ADDR_CTRL, 0);
    strobe_at(-1, 1, 40, 40);
    wait_cycles(40);

    // a held strobe with a kernel access pending counts once in SKIP_COUNT
    $display("strobes with a kernel access pending from cycle %0d", core_cycle);
    calibration(0, 100, 4, 1);
    for (int length = 2; length <= 4; length++) begin
      strobe_at(-1, 1, 60, 60);
      wait_cycles(20);
      fork
        reg_check(kernel_address(length - 1, 60, 1, 5));
        begin
          @(posedge reg_req);
          while ($realtime < kernel_request_time + PENDING_REG * REG_PERIOD + 2 * core_period)
            @(posedge clk_core);
          strobe_at(-1, length, 61, length == 4 ? 62 : 61);
        end
      join
      reg_check(ADDR_SKIP_COUNT);
    end
    reg_write(ADDR_CTRL, 0);

    // held strobes during BIST, the zone of the last first cycle kept
    $display("strobes during BIST from cycle %0d", core_cycle);
    traffic(0);
    wait_quiet();
    fork
      run_bist(low, high);
      begin
        wait_cycles(600);
        strobe_at(-1, 4, 20, 21);
        wait_cycles(700);
        strobe_at(-1, 3, 22, 23);
      end
    join
    reg_write(ADDR_STATUS, 32'h4);
    load_random_kernels(64, '{20, 21, 22, 23}, 150);
    traffic(1);
    wait_cycles(200);

    // periodic strobes of mixed lengths over windows and a kernel read
    $display("periodic strobes from cycle %0d", core_cycle);
    calibration(1, 12, 3, 1);
    strobe_lengths = '{3, 1, 4, 2};
    strobe_moves   = 1;
    fires(70, '{20, 21, 22, 23});
    wait_cycles(500);
    reg_check(kernel_address(2, 21, 3, 6));
    reg_check(ADDR_SKIP_COUNT);
    wait_cycles(300);
    fires(0, '{0});
    strobe_lengths = '{1};
    strobe_moves   = 0;
    reg_write(ADDR_CTRL, 0);
    wait_cycles(100);
    traffic(0);
    wait_quiet();
    check_monitors();
    check_kernel_word(1, 21, 2);
    check_kernel_word(3, 22, 0);
  endtask

  // random mixed traffic
  task automatic test_random();
    start_up();
    set_dark(0, 40);
    load_random_kernels(32, '{0, 1, 2, 3}, 150);
    calibration($urandom_range(0, 3), $urandom_range(10, 60), $urandom_range(0, 6), 1);
    for (int n = 0; n < 8; n++) begin
      data_mode = data_mode_t'($urandom_range(0, 2));
      traffic(1, $urandom_range(0, 4) == 0 ? 5 : 4, $urandom_range(0, 40));
      fires($urandom_range(20, 300), '{0, 1, 2, 3});
      wait_cycles($urandom_range(100, 400));
      case ($urandom_range(0, 3))
        0: reg_check(kernel_address($urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 15)));
        1: reg_check(ADDR_MONITOR + 4 * $urandom_range(0, 15) + $urandom_range(0, 2));
        2: reg_check(ADDR_SKIP_COUNT);
        default: reg_write(kernel_address($urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 15)),
                           $urandom_range(0, 1023));
      endcase
      reg_check(ADDR_STATUS);
    end
    traffic(0);
    fires(0, '{0});
    wait_quiet();
    check_monitors();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // Both resets as at power-up, between the tests of one run
  task automatic restart();
    traffic(0);
    fires(0, '{0});
    wait_quiet();
    data_mode  = DATA_RANDOM;
    group_mask = 4'hF;
    gap_pattern.delete();
    core_reset_left = 6;
    port_reset_left = 40;
  endtask

  initial begin
    int    seed;
    string tests [$];
    int    first;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "steady";
    void'($value$plusargs("max_fails=%d", max_fails));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    model.fire_edge = $test$plusargs("fire_edge");
    read_stuck_bits();
    core_reset_left = 6;
    port_reset_left = 40;

    // tests of one run, separated by commas
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end

    foreach (tests[n]) begin
      if (n > 0)
        restart();
      case (tests[n])
        "steady":     test_steady();
        "spacing":    test_spacing();
        "calib":      test_calib();
        "kernel":     test_kernel();
        "starve":     test_starve();
        "reset_core": test_reset_core();
        "reset_cal":  test_reset_cal();
        "reset_min":  test_reset_min();
        "bist":       test_bist();
        "resets":     test_resets();
        "workload":   test_workload();
        "random":     test_random();
        "strobe":     test_strobe();
        default:      fail($sformatf("unknown test %s", tests[n]));
      endcase
    end

    wait_cycles(30);
    $display("%s: %0d words, %0d calibration words, %0d cycles", test_name, model.words_out,
             model.calibration_words, core_cycle);
    if (model.fire_edge)
      $display("fires on the rising edge: %0d fires, %0d strobe cycles after the first", model.fires_taken,
               model.fires_held);
    finish_run();
  end

  // watchdog
  initial begin
    #(3_000_000);
    fail("watchdog expired");
    finish_run();
  end

endmodule
