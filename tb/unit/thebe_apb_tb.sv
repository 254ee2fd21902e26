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
  // APB master
  // ==========================================================================

  logic [31:0] last_data;
  logic        last_error;
  int          last_waits;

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
    last_data  = apb_prdata;
    last_error = apb_pslverr;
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
  task automatic settle_word(input int word, input logic [31:0] old_data, input logic [31:0] new_data);
    access(1'b0, 12'(4 * word), 32'h0);
    if (last_error !== 1'b0 || (last_data !== old_data && last_data !== new_data)) begin
      fail($sformatf("word %0d is %h after an aborted write of %h over %h", word, last_data,
                     new_data, old_data));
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
  int          outcome_ok;
  int          outcome_error;
  int          delay;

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

    // Core reset during a write, at many phases of the handshake
    outcome_ok    = 0;
    outcome_error = 0;
    for (int trial = 0; trial < 40; trial++) begin
      word = $urandom_range(31);
      data = $urandom();
      word_in_flight = word;
      delay = $urandom_range(40);
      fork
        access(1'b1, 12'(4 * word), data);
        begin
          repeat (delay) @(posedge clk);
          #0.2;
          rst_n = 1'b0;
          repeat ($urandom_range(1, 12)) @(posedge clk);
          #0.1;
          rst_n = 1'b1;
        end
      join
      @(posedge pclk);
      #0.5;
      if (last_error === 1'b1) begin
        outcome_error++;
      end else begin
        outcome_ok++;
      end
      if (last_data !== 32'h0) begin
        fail("write returned data");
      end
      // Wait until the slave shows the core out of reset, then access at once
      do begin
        access(1'b0, 12'h080, 32'h0);
      end while (last_data[1] === 1'b1);
      settle_word(word, model[word], data);
    end
    $display("core reset during writes: %0d completed, %0d with PSLVERR, words %0d new and %0d old",
             outcome_ok, outcome_error, settled_new, settled_old);
    if (outcome_ok == 0 || outcome_error == 0 || settled_old == 0 || settled_new <= outcome_ok) begin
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

    // APB reset alone during a write, at many phases
    for (int trial = 0; trial < 30; trial++) begin
      word = $urandom_range(31);
      data = $urandom();
      word_in_flight = word;
      delay = $urandom_range(12);
      fork
        access(1'b1, 12'(4 * word), data);
      join_none
      repeat (delay) @(posedge pclk);
      #0.3;
      presetn = 1'b0;
      disable fork;
      repeat ($urandom_range(1, 4)) @(posedge pclk);
      #0.2;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        fail("APB outputs active in APB reset");
      end
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      presetn     = 1'b1;
      // First access right at the end of the reset
      @(posedge pclk);
      #0.5;
      if (trial[0]) begin
        access(1'b0, 12'h084, 32'h0);
        expect_response("ID after APB reset", 1'b0, ID_VALUE, 4);
      end
      settle_word(word, model[word], data);
    end
    $display("APB reset during writes: words %0d new and %0d old", settled_new, settled_old);
    if (settled_new == 0 || settled_old == 0) begin
      fail("APB reset trials did not reach both outcomes");
    end
    check_all_words();

    // Core keeps its table through an APB reset, checked by the read ports
    presetn = 1'b0;
    repeat (200) @(posedge clk);
    presetn = 1'b1;
    #20;
    @(posedge pclk);
    #0.5;
    rate_write(3, 32'hA5A5_5A5A);
    rate_read(3);

    $display("read port checks %0d", port_checks);
    if (errors == 0 && port_checks > 10000) begin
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
