// ----------------------------------------------------------------------------
// thebe_apb_tb.sv  APB slave and rate table, accesses, errors and resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_apb_tb;

  localparam logic [31:0] ID_VALUE = {16'h5448, 8'h01, 8'(thebe_pkg::ALPHAS)};

  logic            clk = 1'b0;
  logic            pclk = 1'b0;
  logic            rst_n;
  logic            presetn;
  logic            apb_psel;
  logic            apb_penable;
  logic            apb_pwrite;
  logic [11:0]     apb_paddr;
  logic [31:0]     apb_pwdata;
  logic [31:0]     apb_prdata;
  logic            apb_pready;
  logic            apb_pslverr;
  logic            core_busy;
  logic            table_request;
  logic [4:0]      table_address;
  logic            table_write;
  logic [31:0]     table_write_data;
  logic            table_acknowledge;
  logic [31:0]     table_read_data;
  logic [3:0][6:0] read_index;
  logic [3:0][7:0] read_entry;
  logic            rst;
  logic [0:0]      stall;
  logic [0:0]      gate_enable;
  logic            stall_next;
  logic            beat_fresh;
  logic [6:0]      cycle;
  logic            slot;

  // Core reset as the lane makes it
  thebe_ctrl #(
    .REGIONS (1)
  ) u_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (1'b0),
    .res_valid   (1'b0),
    .res_ready   (1'b1),
    .rst         (rst),
    .port_rst    (),
    .stall       (stall),
    .gate_enable (gate_enable),
    .stall_next  (stall_next),
    .beat_fresh  (beat_fresh),
    .cycle       (cycle),
    .slot        (slot)
  );

  thebe_rate u_rate (
    .clk               (clk),
    .rst               (rst),
    .table_request     (table_request),
    .table_address     (table_address),
    .table_write       (table_write),
    .table_write_data  (table_write_data),
    .table_acknowledge (table_acknowledge),
    .table_read_data   (table_read_data),
    .read_index        (read_index),
    .read_entry        (read_entry)
  );

  thebe_apb u_apb (
    .pclk              (pclk),
    .presetn           (presetn),
    .rst_n             (rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_busy         (core_busy),
    .table_request     (table_request),
    .table_address     (table_address),
    .table_write       (table_write),
    .table_write_data  (table_write_data),
    .table_acknowledge (table_acknowledge),
    .table_read_data   (table_read_data)
  );

  // Asynchronous clocks, 909 ps and 5 ns
  realtime core_half_period = 0.4545ns;

  always #(core_half_period) clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  // A reset edge in the time step of a pclk edge races the slave's
  // synchronizer against the edge counts below, so it is moved 100 ps later.
  realtime pclk_toggled = 0;

  always @(pclk) begin
    pclk_toggled = $realtime;
  end

  task automatic clear_of_pclk();
    if ($realtime - pclk_toggled < 0.05ns || pclk_toggled + 2.5ns - $realtime < 0.05ns) begin
      #0.1;
    end
  endtask

  // ==========================================================================
  // Table model
  // ==========================================================================

  logic [31:0] model [32];
  logic [31:0] model_known = '0;
  int          word_in_flight = -1;
  int          errors = 0;
  int          port_checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %t %s", $time, message);
  endfunction

  // Read ports, random indices on the core clock
  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      read_index[port] <= 7'($urandom_range(127));
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      int word;
      word = int'(read_index[port][6:2]);
      if (model_known[word] && word != word_in_flight) begin
        port_checks++;
        if (read_entry[port] !== model[word][8 * read_index[port][1:0] +: 8]) begin
          fail($sformatf("read port %0d entry %0d is %h, expected %h", port, read_index[port],
                         read_entry[port], model[word][8 * read_index[port][1:0] +: 8]));
        end
      end
    end
  end

  // No word changes on an edge that ends a cycle of core reset
  logic [31:0][31:0] words_before;

  always @(negedge clk) begin
    words_before <= u_rate.words;
  end

  always @(posedge clk) begin
    logic in_reset;
    in_reset = (rst === 1'b1);
    #0.2;
    if (in_reset && u_rate.words !== words_before) begin
      fail("table written while the core reset was applied");
    end
  end

  // ==========================================================================
  // Resets at the slave
  // ==========================================================================

  // A reset applies to the slave from the third rising edge of pclk after it
  // falls up to the fourth after it rises. The flags below hold for the latest
  // rising edge.
  int   core_fall_edges    = 0;
  int   core_rise_edges    = 0;
  int   preset_fall_edges  = 0;
  int   preset_rise_edges  = 0;
  logic core_reset_applied = 1'b0;
  logic core_reset_seen    = 1'b0;
  logic apb_reset_applied  = 1'b0;
  int   apb_reset_checks   = 0;
  int   status_checks      = 0;

  // Last transfer end, as the master samples it at a rising edge
  realtime end_time         = 0;
  int      end_fall_edges   = 0;
  logic    end_in_apb_reset = 1'b0;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_reset_seen = 1'b0;
  end

  always @(posedge rst_n) begin
    core_rise_edges = 0;
  end

  always @(negedge presetn) begin
    preset_fall_edges = 0;
  end

  always @(posedge presetn) begin
    preset_rise_edges = 0;
  end

  always @(posedge pclk) begin
    core_fall_edges++;
    core_rise_edges++;
    preset_fall_edges++;
    preset_rise_edges++;
    core_reset_applied = (core_fall_edges >= 3) && (rst_n !== 1'b1 || core_rise_edges <= 4);
    core_reset_seen    = core_reset_seen || core_reset_applied;
    apb_reset_applied  = (preset_fall_edges >= 3) && (presetn !== 1'b1 || preset_rise_edges <= 4);

    // The slave's outputs still hold their values from before this edge
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      end_time         = $realtime;
      end_fall_edges   = preset_fall_edges;
      end_in_apb_reset = apb_reset_applied;
      if (apb_reset_applied) begin
        fail("transfer ended on an edge where the APB reset applies");
      end
    end
  end

  // No response on an edge where the APB reset applies
  always @(negedge pclk) begin
    if (apb_reset_applied) begin
      apb_reset_checks++;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        fail("APB outputs active in APB reset");
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic [31:0] last_data;
  logic        last_error;
  int          last_waits;
  logic        last_core_reset;
  logic        last_core_seen;
  realtime     last_setup_end;

  // Starts just after a rising edge of pclk and ends likewise. The slave is
  // sampled at the falling edge, clear of its own register updates.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input logic keep_select = 1'b0);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    last_setup_end = $realtime;
    #0.5;
    apb_penable = 1'b1;
    last_waits  = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      last_waits++;
      if (last_waits > 200) begin
        fail($sformatf("no PREADY for address %h", address));
        break;
      end
    end
    last_data       = apb_prdata;
    last_error      = apb_pslverr;
    last_core_reset = core_reset_applied;
    last_core_seen  = core_reset_seen;
    if (!write && address == 12'h080 && last_error === 1'b0) begin
      status_checks++;
      if (last_data[1] !== last_core_reset) begin
        fail($sformatf("STATUS bit 1 is %b, expected %b", last_data[1], last_core_reset));
      end
    end
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b0;
    if (!keep_select) begin
      apb_psel = 1'b0;
    end
  endtask

  task automatic expect_response(input string what, input logic error, input logic [31:0] data,
                                 input int max_waits);
    if (last_error !== error || last_data !== data || last_waits > max_waits) begin
      fail($sformatf("%s: error %b data %h waits %0d, expected %b %h at most %0d", what,
                     last_error, last_data, last_waits, error, data, max_waits));
    end
  endtask

  task automatic rate_write(input int word, input logic [31:0] data, input logic keep = 1'b0);
    word_in_flight = word;
    access(1'b1, 12'(4 * word), data, keep);
    expect_response("rate write", 1'b0, 32'h0, 100);
    model[word]       = data;
    model_known[word] = 1'b1;
    word_in_flight    = -1;
  endtask

  task automatic rate_read(input int word, input logic keep = 1'b0);
    access(1'b0, 12'(4 * word), 32'h0, keep);
    expect_response($sformatf("rate read %0d", word), 1'b0, model[word], 100);
  endtask

  task automatic check_all_words();
    for (int word = 0; word < 32; word++) begin
      rate_read(word);
    end
  endtask

  int settled_new = 0;
  int settled_old = 0;

  // Reads a word back after an aborted write and takes it as the new model
  task automatic settle_word(input int word, input logic [31:0] old_data, input logic [31:0] new_data,
                             input logic keeps_old = 1'b0, input logic takes_new = 1'b0);
    access(1'b0, 12'(4 * word), 32'h0);
    if (last_error !== 1'b0 || (last_data !== old_data && last_data !== new_data)) begin
      fail($sformatf("word %0d is %h after an aborted write of %h over %h", word, last_data,
                     new_data, old_data));
    end else if (keeps_old && last_data !== old_data) begin
      fail($sformatf("word %0d took a write whose setup phase ended after rst_n fell", word));
    end else if (takes_new && last_data !== new_data) begin
      fail($sformatf("word %0d lost a write that completed without PSLVERR", word));
    end
    if (last_data === new_data) begin
      settled_new++;
    end else begin
      settled_old++;
    end
    model[word]    = last_data;
    word_in_flight = -1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int          word;
  logic [31:0] data;
  int          delay;
  logic        short_pulse;
  realtime     fall_time;
  realtime     low_time;
  logic        late_setup;
  logic        keeps_old;
  logic        write_error;
  logic        took_effect;
  int          completed;
  int          error_new;
  int          error_old;
  int          late_setups;
  int          short_trials;
  int          short_late;
  int          short_late_new;
  int          setup_edge;
  int          reference_waits;
  int          fewest_waits;
  int          most_waits;
  int          due_edge;
  int          due_counts [1:5];
  int          ended_early;
  int          ended_after;

  initial begin
    rst_n       = 1'b0;
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    core_busy   = 1'b0;
    #20;
    rst_n   = 1'b1;
    presetn = 1'b1;
    #30;
    @(posedge pclk);
    #0.5;

    // Identification and status, no wait states
    access(1'b0, 12'h084, 32'h0);
    expect_response("ID", 1'b0, ID_VALUE, 0);
    access(1'b0, 12'h080, 32'h0);
    expect_response("STATUS idle", 1'b0, 32'h0, 0);
    core_busy = 1'b1;
    #20;
    access(1'b0, 12'h080, 32'h0);
    expect_response("STATUS busy", 1'b0, 32'h1, 0);
    core_busy = 1'b0;
    #20;

    // Whole table, then read back, with back-to-back transfers
    for (word = 0; word < 32; word++) begin
      rate_write(word, $urandom(), word[0]);
    end
    check_all_words();
    for (int pass = 0; pass < 64; pass++) begin
      word = $urandom_range(31);
      if ($urandom_range(1) != 0) begin
        rate_write(word, $urandom(), 1'b1);
      end else begin
        rate_read(word, 1'b1);
      end
    end
    apb_psel = 1'b0;

    // Core clock far slower than pclk, so that the acknowledge falls late
    core_half_period = 12ns;
    for (int pass = 0; pass < 24; pass++) begin
      word = $urandom_range(31);
      if ($urandom_range(1) != 0) begin
        rate_write(word, $urandom(), 1'b1);
      end else begin
        rate_read(word, 1'b1);
      end
    end
    apb_psel = 1'b0;
    core_half_period = 0.4545ns;

    // Errors: other addresses, misaligned words, writes to read-only words
    for (int index = 0; index < 8; index++) begin
      logic [11:0] address;
      address = (index == 0) ? 12'h088 : (index == 1) ? 12'h0FC : (index == 2) ? 12'h100 :
                (index == 3) ? 12'h7FC : (index == 4) ? 12'hFFC : (index == 5) ? 12'h002 :
                (index == 6) ? 12'h07E : 12'h081;
      access(1'b0, address, 32'h0);
      expect_response($sformatf("read of %h", address), 1'b1, 32'h0, 0);
      access(1'b1, address, 32'hFFFF_FFFF);
      expect_response($sformatf("write of %h", address), 1'b1, 32'h0, 0);
    end
    access(1'b1, 12'h080, 32'hFFFF_FFFF);
    expect_response("write to STATUS", 1'b1, 32'h0, 0);
    access(1'b1, 12'h084, 32'hFFFF_FFFF);
    expect_response("write to ID", 1'b1, 32'h0, 0);
    check_all_words();

    // Core reset during a write, at many phases of the handshake. Every fourth
    // pulse is shorter than the interface's minimum of 20 ns and may let a
    // write whose setup phase ended after the fall take effect, so such a trial
    // only requires the word to be old or new.
    completed      = 0;
    error_new      = 0;
    error_old      = 0;
    late_setups    = 0;
    short_trials   = 0;
    short_late     = 0;
    short_late_new = 0;
    for (int trial = 0; trial < 64; trial++) begin
      short_pulse = (trial % 4 == 3);
      word = $urandom_range(31);
      do begin
        data = $urandom();
      end while (data === model[word]);
      word_in_flight = word;

      // Falls in the setup phase, in the request's first cycles, or anywhere
      case ($urandom_range(2))
        0:       delay = $urandom_range(5);
        1:       delay = $urandom_range(5, 17);
        default: delay = $urandom_range(40);
      endcase
      fork
        access(1'b1, 12'(4 * word), data);
        begin
          repeat (delay) @(posedge clk);
          #0.2;
          clear_of_pclk();
          rst_n = 1'b0;
          fall_time = $realtime;
          if (short_pulse) begin
            #(0.1 * $urandom_range(10, 199));
          end else if ($urandom_range(3) == 0) begin
            #20.0;
          end else begin
            #(20.0 + 0.1 * $urandom_range(1, 200));
          end
          clear_of_pclk();
          rst_n = 1'b1;
          low_time = $realtime - fall_time;
        end
      join
      write_error = last_error;
      if (!short_pulse && low_time < 20ns) begin
        fail($sformatf("rst_n low for %0.3f ns, under the minimum", low_time));
      end
      late_setup = (fall_time < last_setup_end);
      keeps_old  = late_setup && !short_pulse;
      if (keeps_old && write_error !== 1'b1) begin
        fail("write whose setup phase ended after rst_n fell ended without PSLVERR");
      end
      if (last_data !== 32'h0) begin
        fail("write returned data");
      end
      @(posedge pclk);
      #0.5;

      // Wait until the slave has taken the core reset up and let it go, then
      // access at once. A short reset can end within the write.
      do begin
        access(1'b0, 12'h080, 32'h0);
      end while (last_data[1] === 1'b1 || last_core_seen !== 1'b1);
      settle_word(word, model[word], data, keeps_old, !short_pulse && write_error === 1'b0);
      took_effect = (model[word] === data);

      if (short_pulse) begin
        short_trials++;
        if (late_setup) begin
          short_late++;
          short_late_new += took_effect;
        end
      end else if (keeps_old) begin
        late_setups++;
      end else if (write_error === 1'b0) begin
        completed++;
      end else if (took_effect) begin
        error_new++;
      end else begin
        error_old++;
      end
    end
    $display("core reset of 20 ns or more during writes: %0d completed, with PSLVERR %0d new and %0d old",
             completed, error_new, error_old);
    $display("core reset of 20 ns or more during writes: %0d setup phases ended after the fall",
             late_setups);
    $display("core reset under 20 ns during writes: %0d trials, %0d of %0d late setups took effect",
             short_trials, short_late_new, short_late);
    if (completed == 0 || error_new == 0 || error_old == 0 || late_setups == 0) begin
      fail("core reset trials did not reach every outcome");
    end
    settled_new = 0;
    settled_old = 0;

    // Accesses while the core reset is applied
    rst_n = 1'b0;
    #10;
    @(posedge pclk);
    #0.5;
    access(1'b0, 12'h080, 32'h0);
    expect_response("STATUS in core reset", 1'b0, 32'h2, 0);
    word = 5;
    access(1'b1, 12'(4 * word), ~model[word]);
    expect_response("write in core reset", 1'b1, 32'h0, 2);
    access(1'b0, 12'(4 * word), 32'h0);
    expect_response("read in core reset", 1'b1, 32'h0, 2);
    access(1'b0, 12'h084, 32'h0);
    expect_response("ID in core reset", 1'b0, ID_VALUE, 0);
    rst_n = 1'b1;
    do begin
      access(1'b0, 12'h080, 32'h0, 1'b1);
    end while (last_data[1] === 1'b1);
    rate_write(word, $urandom());
    check_all_words();

    // APB reset alone during a write, at many phases. At the lane's clocks
    // every write in flight completes, because its request rises before the
    // reset takes hold. The last ten trials run the core clock far slower, so
    // that a request can still wait for the last acknowledge to fall or be
    // dropped before the core samples it.
    for (int trial = 0; trial < 40; trial++) begin
      word = $urandom_range(31);
      data = $urandom();
      word_in_flight = word;
      if (trial < 30) begin
        delay = $urandom_range(12);
      end else begin
        core_half_period = 12ns;
        delay = $urandom_range(3);
      end
      fork
        access(1'b1, 12'(4 * word), data);
      join_none
      repeat (delay) @(posedge pclk);
      #0.3;
      presetn = 1'b0;
      disable fork;
      repeat ($urandom_range(1, 4)) @(posedge pclk);
      #0.2;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      presetn     = 1'b1;
      // The setup phase ends on the second edge after the rise, and the slave
      // answers on the fifth, its first edge out of reset
      @(posedge pclk);
      #0.5;
      if (trial[0]) begin
        access(1'b0, 12'h084, 32'h0);
        expect_response("ID after APB reset", 1'b0, ID_VALUE, 3);
        if (last_waits != 3) begin
          fail($sformatf("ID after APB reset answered after %0d wait states, expected 3", last_waits));
        end
      end
      settle_word(word, model[word], data);
    end
    core_half_period = 0.4545ns;
    $display("APB reset during writes: words %0d new and %0d old", settled_new, settled_old);
    if (settled_new == 0 || settled_old == 0) begin
      fail("APB reset trials did not reach both outcomes");
    end
    check_all_words();

    // STATUS after an APB reset with the core busy
    core_busy = 1'b1;
    #20;
    @(posedge pclk);
    #0.5;
    for (int trial = 0; trial < 12; trial++) begin
      setup_edge = 5 + trial % 2;
      #(0.1 * $urandom_range(2, 47));
      clear_of_pclk();
      presetn = 1'b0;
      #(0.1 * $urandom_range(10, 300));
      clear_of_pclk();
      presetn = 1'b1;
      repeat (setup_edge - 1) @(posedge pclk);
      #0.5;
      if (preset_rise_edges != setup_edge - 1) begin
        fail($sformatf("STATUS read placed after edge %0d, expected %0d", preset_rise_edges,
                       setup_edge - 1));
      end
      for (int read = 1; read <= 4; read++) begin
        access(1'b0, 12'h080, 32'h0, read < 4);
        expect_response($sformatf("STATUS read %0d after APB reset with the core busy, setup on edge %0d",
                                  read, setup_edge + 2 * (read - 1)), 1'b0, 32'h1, 0);
      end
      repeat ($urandom_range(3)) @(posedge pclk);
      #0.5;
    end
    core_busy = 1'b0;
    #20;

    // Read held across the fall of presetn. Each trial first reads the word
    // without a reset, then starts the held read a multiple of 20 ns later, so
    // that both see the same phase of the 800 ps core clock and PREADY falls
    // due on a known edge after presetn falls.
    core_half_period = 0.4ns;
    #20;
    @(posedge pclk);
    #0.5;
    fewest_waits = 1000;
    most_waits   = 0;
    ended_early  = 0;
    ended_after  = 0;
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      due_counts[edge_index] = 0;
    end
    for (int trial = 0; trial < 30; trial++) begin
      word = $urandom_range(31);
      rate_read(word);
      reference_waits = last_waits;
      fewest_waits    = (reference_waits < fewest_waits) ? reference_waits : fewest_waits;
      most_waits      = (reference_waits > most_waits) ? reference_waits : most_waits;
      while (int'(($realtime - last_setup_end) / 5.0) % 4 != 3) begin
        @(posedge pclk);
        #0.5;
      end

      // Without the reset the read ends on edge reference_waits + 1 after its
      // setup edge, and presetn falls that many edges minus due_edge after it
      due_edge = 1 + trial % 5;
      if (due_edge > reference_waits + 1) begin
        due_edge = reference_waits + 1;
      end
      due_counts[due_edge]++;
      fork
        access(1'b0, 12'(4 * word), 32'h0);
        begin
          @(posedge pclk);
          repeat (reference_waits + 1 - due_edge) @(posedge pclk);
          #(0.1 * $urandom_range(2, 47));
          clear_of_pclk();
          presetn = 1'b0;
          fall_time = $realtime;
          #(0.1 * $urandom_range(10, 300));
          clear_of_pclk();
          presetn = 1'b1;
        end
      join

      if (end_time < fall_time) begin
        fail($sformatf("held read ended before presetn fell, PREADY due on edge %0d after the fall",
                       due_edge));
      end else if (end_fall_edges < due_edge) begin
        fail($sformatf("held read ended on edge %0d after presetn fell, before PREADY was due (%0d)",
                       end_fall_edges, due_edge));
      end else if (end_fall_edges <= 2) begin
        ended_early++;
      end else if (end_in_apb_reset) begin
        fail($sformatf("held read ended on edge %0d after presetn fell, inside the APB reset (due %0d)",
                       end_fall_edges, due_edge));
      end else begin
        ended_after++;
      end
      expect_response($sformatf("held read of word %0d, PREADY due on edge %0d after presetn fell", word,
                                due_edge), 1'b0, model[word], 200);
      repeat (6) @(posedge pclk);
      #0.5;
    end
    core_half_period = 0.4545ns;
    $display("reads held across presetn: %0d to %0d wait states without the reset", fewest_waits,
             most_waits);
    $display("reads held across presetn: PREADY due on edges 1 to 5 after the fall %0d %0d %0d %0d %0d",
             due_counts[1], due_counts[2], due_counts[3], due_counts[4], due_counts[5]);
    $display("reads held across presetn: %0d ended on the first two edges, %0d after the reset",
             ended_early, ended_after);
    if (due_counts[2] == 0 || due_counts[3] == 0) begin
      fail("no held read had PREADY due on the second or no held read on the third edge");
    end

    // Core keeps its table through an APB reset, checked by the read ports
    presetn = 1'b0;
    repeat (200) @(posedge clk);
    presetn = 1'b1;
    #20;
    @(posedge pclk);
    #0.5;
    rate_write(3, 32'hA5A5_5A5A);
    rate_read(3);

    $display("read port checks %0d, STATUS checks %0d, edges checked in APB reset %0d", port_checks,
             status_checks, apb_reset_checks);
    if (errors == 0 && port_checks > 10000 && status_checks > 50 && apb_reset_checks > 100) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "APB and rate table check failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
