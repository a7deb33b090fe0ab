// One registered stage of the eviction chain, merging two banks into the spine bus.
module jre_evict_merge #(
  parameter logic [3:0] NORTH_ID = 4'd0,
  parameter logic [3:0] SOUTH_ID = 4'd4
) (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic         up_valid,
  output logic         up_ready,
  input  logic [29:0]  up_line,
  input  logic [127:0] up_data,
  input  logic [3:0]   up_mask,
  input  logic [3:0]   up_id,

  input  logic         north_ev_valid,
  output logic         north_ev_ready,
  input  logic [29:0]  north_ev_line,
  input  logic [127:0] north_ev_data,
  input  logic [3:0]   north_ev_mask,

  input  logic         south_ev_valid,
  output logic         south_ev_ready,
  input  logic [29:0]  south_ev_line,
  input  logic [127:0] south_ev_data,
  input  logic [3:0]   south_ev_mask,

  output logic         down_valid,
  input  logic         down_ready,
  output logic [29:0]  down_line,
  output logic [127:0] down_data,
  output logic [3:0]   down_mask,
  output logic [3:0]   down_id,

  output logic         idle            // nothing held in this stage
);

  localparam int unsigned WIDTH = 30 + 128 + 4 + 4;

  logic [2:0]       request;
  logic [2:0]       grant;
  logic [2:0]       last_grant;        // one-hot: south, north, up
  logic             accept;
  logic             push;
  logic [WIDTH-1:0] up_word;
  logic [WIDTH-1:0] north_word;
  logic [WIDTH-1:0] south_word;
  logic [WIDTH-1:0] in_word;
  logic             north_held;
  logic             south_held;
  logic             north_take;
  logic             south_take;
  logic             north_clk;
  logic             south_clk;

  logic             out_valid;
  logic [WIDTH-1:0] out_word;
  logic             out_open;
  logic             out_load;
  logic             out_clk;

  logic             skid_valid;
  logic [WIDTH-1:0] skid_word;
  logic             skid_load;
  logic             skid_clk;

  // ROUND-ROBIN GRANT

  assign request = {south_held, north_held, up_valid};

  always_comb begin
    grant = 3'b000;
    case (last_grant)
      3'b001: begin
        if (request[1]) grant = 3'b010;
        else if (request[2]) grant = 3'b100;
        else if (request[0]) grant = 3'b001;
      end
      3'b010: begin
        if (request[2]) grant = 3'b100;
        else if (request[0]) grant = 3'b001;
        else if (request[1]) grant = 3'b010;
      end
      default: begin
        if (request[0]) grant = 3'b001;
        else if (request[1]) grant = 3'b010;
        else if (request[2]) grant = 3'b100;
      end
    endcase
  end

  // The skid entry decides the readies, so down_ready never reaches the
  // upstream stage or the banks in the same cycle.
  assign accept = !skid_valid;
  assign push = accept & (|request);

  assign up_ready = accept & grant[0];

  // BANK INPUT ENTRIES
  // Each bank's request is taken into an entry of its own, and the bank's
  // ready is that entry's empty flag. A bank enables its eviction register
  // with ev_ready directly, so the ready must come straight from a flop and
  // never from the grant, which would close a loop over the spine.
  assign north_ev_ready = !north_held;
  assign south_ev_ready = !south_held;
  assign north_take = north_ev_valid & !north_held;
  assign south_take = south_ev_valid & !south_held;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      north_held <= 1'b0;
      south_held <= 1'b0;
    end
    else begin
      north_held <= north_take | (north_held & !(accept & grant[1]));
      south_held <= south_take | (south_held & !(accept & grant[2]));
    end
  end

  jre_clock_gate u_north_gate (
    .clk         (clk_core),
    .enable      (north_take | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (north_clk)
  );

  always_ff @(posedge north_clk) begin
    north_word <= {NORTH_ID, north_ev_mask, north_ev_line, north_ev_data};
  end

  jre_clock_gate u_south_gate (
    .clk         (clk_core),
    .enable      (south_take | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge south_clk) begin
    south_word <= {SOUTH_ID, south_ev_mask, south_ev_line, south_ev_data};
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      last_grant <= 3'b100;
    end
    else if (push) begin
      last_grant <= grant;
    end
  end

  // SELECTED REQUEST

  assign up_word = {up_id, up_mask, up_line, up_data};

  assign in_word = ({WIDTH{grant[0]}} & up_word)
                 | ({WIDTH{grant[1]}} & north_word)
                 | ({WIDTH{grant[2]}} & south_word);

  // OUTPUT AND SKID ENTRIES

  assign out_open = !out_valid | down_ready;
  assign out_load = out_open & (skid_valid | push);
  assign skid_load = push & !out_open;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      if (out_open) begin
        out_valid <= skid_valid | push;
      end
      if (skid_valid) begin
        skid_valid <= !out_open;
      end
      else begin
        skid_valid <= skid_load;
      end
    end
  end

  jre_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (out_load | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= skid_valid ? skid_word : in_word;
  end

  jre_clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (skid_load | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= in_word;
  end

  assign down_valid = out_valid;
  assign down_id = out_word[WIDTH-1 -: 4];
  assign down_mask = out_word[WIDTH-5 -: 4];
  assign down_line = out_word[WIDTH-9 -: 30];
  assign down_data = out_word[127:0];

  assign idle = !out_valid & !skid_valid & !north_held & !south_held;

  // CHECKS

  skid_behind_output: assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    !(skid_valid && !out_valid)
  );

  one_grant: assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    ((grant & (grant - 3'd1)) == 3'd0) && (push == (accept && (|grant)))
  );

endmodule
