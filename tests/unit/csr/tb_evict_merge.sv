`timescale 1ns/1ps

module tb_evict_merge;

  localparam int STAGES = 4;
  localparam int SOURCES = 9;          // banks 0 to 7 and the snapshot writer

  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;

  // Chain buses, index c is the input of stage c, index STAGES the output
  logic         chain_valid [0:STAGES];
  logic         chain_ready [0:STAGES];
  logic [29:0]  chain_line [0:STAGES];
  logic [127:0] chain_data [0:STAGES];
  logic [3:0]   chain_mask [0:STAGES];
  logic [3:0]   chain_id [0:STAGES];

  logic         bank_valid [0:7];
  logic         bank_ready [0:7];
  logic [29:0]  bank_line [0:7];
  logic [127:0] bank_data [0:7];
  logic [3:0]   bank_mask [0:7];

  logic         stage_idle [0:STAGES-1];

  int errors = 0;
  int offer_percent [0:SOURCES-1];
  int ready_percent = 100;
  int sent [0:SOURCES-1];
  int received [0:SOURCES-1];
  int output_cycles = 0;
  int busy_cycles = 0;
  int wait_grants [0:STAGES-1][0:2];

  always #0.625 clk_core = ~clk_core;

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic fail(input string what);
    errors++;
    if (errors < 10) $display("ERROR %0t %s", $time, what);
  endtask

  // DEVICE CHAIN

  for (genvar c = 0; c < STAGES; c++) begin : g_stage
    jre_evict_merge #(
      .NORTH_ID (4'(c)),
      .SOUTH_ID (4'(c + 4))
    ) u_merge (
      .clk_core       (clk_core),
      .core_rst_n     (core_rst_n),
      .test_mode      (test_mode),
      .up_valid       (chain_valid[c]),
      .up_ready       (chain_ready[c]),
      .up_line        (chain_line[c]),
      .up_data        (chain_data[c]),
      .up_mask        (chain_mask[c]),
      .up_id          (chain_id[c]),
      .north_ev_valid (bank_valid[c]),
      .north_ev_ready (bank_ready[c]),
      .north_ev_line  (bank_line[c]),
      .north_ev_data  (bank_data[c]),
      .north_ev_mask  (bank_mask[c]),
      .south_ev_valid (bank_valid[c + 4]),
      .south_ev_ready (bank_ready[c + 4]),
      .south_ev_line  (bank_line[c + 4]),
      .south_ev_data  (bank_data[c + 4]),
      .south_ev_mask  (bank_mask[c + 4]),
      .down_valid     (chain_valid[c + 1]),
      .down_ready     (chain_ready[c + 1]),
      .down_line      (chain_line[c + 1]),
      .down_data      (chain_data[c + 1]),
      .down_mask      (chain_mask[c + 1]),
      .down_id        (chain_id[c + 1]),
      .idle           (stage_idle[c])
    );
  end

  // SOURCES
  // A request carries its source and serial number in the line and a
  // pattern derived from them in data and mask, so that loss, duplication,
  // reordering and corruption all show at the sink.

  function automatic logic [29:0] line_of(input int source, input int serial);
    return {4'(source), 26'(serial)};
  endfunction

  function automatic logic [127:0] data_of(input int source, input int serial);
    logic [31:0] word;
    word = 32'(serial) * 32'h9E3779B1 + 32'(source);
    return {word, ~word, word ^ 32'h5A5A5A5A, 32'(source) << 24 | 32'(serial)};
  endfunction

  task automatic drive_source(input int source, output logic valid, output logic [29:0] line,
                              output logic [127:0] data, output logic [3:0] mask);
    valid = 1'b1;
    line = line_of(source, sent[source]);
    data = data_of(source, sent[source]);
    mask = 4'(sent[source] + source);
  endtask

  logic up_fired = 1'b0;
  logic bank_fired [0:7];

  // Drive after each edge, holding a request until its handshake
  always @(posedge clk_core) begin
    #0.1;
    if (!core_rst_n) begin
      chain_valid[0] = 1'b0;
      foreach (bank_valid[b]) bank_valid[b] = 1'b0;
    end
    else begin
      if (up_fired) chain_valid[0] = 1'b0;
      if (!chain_valid[0] && ($urandom % 100) < offer_percent[8]) begin
        drive_source(8, chain_valid[0], chain_line[0], chain_data[0], chain_mask[0]);
        chain_id[0] = 4'd8;
      end
      for (int b = 0; b < 8; b++) begin
        if (bank_fired[b]) bank_valid[b] = 1'b0;
        if (!bank_valid[b] && ($urandom % 100) < offer_percent[b]) begin
          drive_source(b, bank_valid[b], bank_line[b], bank_data[b], bank_mask[b]);
        end
      end
      chain_ready[STAGES] = ($urandom % 100) < ready_percent;
    end
  end

  // SAMPLE JUST BEFORE EACH EDGE
  // Handshakes, the sink's scoreboard and the fairness count.

  always @(negedge clk_core) begin
    int source;
    int serial;
    logic [2:0] valid;
    logic [2:0] ready;
    #0.5;
    up_fired = 1'b0;
    foreach (bank_fired[b]) bank_fired[b] = 1'b0;
    if (core_rst_n) begin
      if (chain_valid[0] && chain_ready[0]) begin
        up_fired = 1'b1;
        sent[8]++;
      end
      for (int b = 0; b < 8; b++) begin
        if (bank_valid[b] && bank_ready[b]) begin
          bank_fired[b] = 1'b1;
          sent[b]++;
        end
      end

      if (chain_valid[STAGES]) busy_cycles++;
      if (chain_valid[STAGES] && chain_ready[STAGES]) begin
        output_cycles++;
        source = int'(chain_id[STAGES]);
        serial = int'(chain_line[STAGES][25:0]);
        if (source >= SOURCES) begin
          fail($sformatf("id %0d is not a source", source));
        end
        else begin
          if (int'(chain_line[STAGES][29:26]) != source) fail("id does not match the source of the line");
          if (serial != received[source]) begin
            fail($sformatf("source %0d serial %0d, expected %0d", source, serial, received[source]));
          end
          if (chain_data[STAGES] !== data_of(source, serial)) fail("data corrupted");
          if (chain_mask[STAGES] !== 4'(serial + source)) fail("mask corrupted");
          received[source] = serial + 1;
        end
      end

      // Round robin over the upstream bus and the two bank entries: a
      // waiting input sees at most four transfers out of its stage before
      // its own is taken (two other grants, and for a bank the drain of its
      // own entry and the stage's skid entry).
      for (int c = 0; c < STAGES; c++) begin
        valid = {bank_valid[c + 4], bank_valid[c], chain_valid[c]};
        ready = {bank_ready[c + 4], bank_ready[c], chain_ready[c]};
        for (int i = 0; i < 3; i++) begin
          if (valid[i] && ready[i]) begin
            wait_grants[c][i] = 0;
          end
          else if (valid[i] && chain_valid[c + 1] && chain_ready[c + 1]) begin
            wait_grants[c][i]++;
            if (wait_grants[c][i] > 4) fail($sformatf("stage %0d input %0d passed over five times", c, i));
          end
        end
      end
    end
  end

  // READY ISOLATION
  // A change of the downstream ready inside a cycle must not reach any
  // ready of the chain in that cycle.

  task automatic check_ready_isolation();
    logic ready_before [0:STAGES-1];
    logic bank_before [0:7];
    @(posedge clk_core);
    #0.3;
    for (int c = 0; c < STAGES; c++) ready_before[c] = chain_ready[c];
    foreach (bank_ready[b]) bank_before[b] = bank_ready[b];
    chain_ready[STAGES] = !chain_ready[STAGES];
    #0.05;
    for (int c = 0; c < STAGES; c++) begin
      if (chain_ready[c] !== ready_before[c]) fail($sformatf("up_ready of stage %0d follows down_ready", c));
    end
    foreach (bank_ready[b]) begin
      if (bank_ready[b] !== bank_before[b]) fail($sformatf("ev_ready of bank %0d follows down_ready", b));
    end
  endtask

  task automatic drain();
    int quiet;
    foreach (offer_percent[s]) offer_percent[s] = 0;
    ready_percent = 100;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk_core);
      quiet = (chain_valid[0] || chain_valid[STAGES]) ? 0 : quiet + 1;
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (received[s] != sent[s]) fail($sformatf("source %0d sent %0d, received %0d", s, sent[s], received[s]));
    end
    for (int c = 0; c < STAGES; c++) begin
      if (stage_idle[c] !== 1'b1) fail($sformatf("stage %0d not idle after drain", c));
    end
  endtask

  initial begin
    int total;
    int start_output;

    chain_ready[STAGES] = 1'b1;
    foreach (sent[s]) begin
      sent[s] = 0;
      received[s] = 0;
      offer_percent[s] = 0;
    end
    foreach (wait_grants[c, i]) wait_grants[c][i] = 0;
    repeat (4) @(posedge clk_core);
    #0.2 core_rst_n = 1'b1;

    // RANDOM OFFERS AND RANDOM READY
    foreach (offer_percent[s]) offer_percent[s] = 30;
    ready_percent = 60;
    repeat (8000) @(posedge clk_core);
    for (int k = 0; k < 40; k++) check_ready_isolation();
    drain();

    // BURSTY, MOSTLY STALLED SINK
    foreach (offer_percent[s]) offer_percent[s] = 90;
    ready_percent = 15;
    repeat (6000) @(posedge clk_core);
    drain();

    // FULL LOAD, SINK ALWAYS READY
    foreach (offer_percent[s]) offer_percent[s] = 100;
    ready_percent = 100;
    repeat (50) @(posedge clk_core);
    start_output = output_cycles;
    repeat (900) @(posedge clk_core);
    if (output_cycles - start_output != 900) begin
      fail($sformatf("full load gave %0d outputs in 900 cycles", output_cycles - start_output));
    end
    drain();

    total = 0;
    foreach (received[s]) total += received[s];
    $display("requests %0d, busy cycles %0d", total, busy_cycles);
    for (int s = 0; s < SOURCES; s++) $display("source %0d: %0d", s, received[s]);
    if (total < 6000) fail("too few requests");

    // Round robin is per stage, so a saturated chain favours the east
    // banks and column 0 gets about 1/81 of it (84 of 6,800 requests).
    // Every source must still make progress.
    for (int s = 0; s < SOURCES; s++) begin
      if (received[s] < 60) fail($sformatf("source %0d starved", s));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
