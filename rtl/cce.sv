// Poplin-CCE top level: distributor, encoder pipes, sector and tag merges, status registers
// and the AHB-Lite slave on hclk.
module cce #(
  parameter int PIPES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic         frag_first,
  input  logic [7:0]   frag_id,
  input  logic [543:0] frag_data,

  output logic         sec0_valid,
  input  logic         sec0_ready,
  output logic [7:0]   sec0_id,
  output logic [3:0]   sec0_index,
  output logic         sec0_last,
  output logic [255:0] sec0_data,

  output logic         sec1_valid,
  input  logic         sec1_ready,
  output logic [7:0]   sec1_id,
  output logic [3:0]   sec1_index,
  output logic         sec1_last,
  output logic [255:0] sec1_data,

  output logic         tag_valid,
  input  logic         tag_ready,
  output logic [15:0]  tag_data,

  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);
  localparam int COLUMNS = (PIPES + 1) / 2;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Core reset and its fan-out registers
  logic reset_n_sync;
  logic core_reset_n;
  logic dist_reset_n;
  logic merge_reset_n;
  logic tag_reset_n;
  logic status_reset_n;
  logic [COLUMNS-1:0] column_reset_n;

  cce_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_sync(reset_n_sync)
  );

  // One register for the crossing, one for each strip unit and one for each column of pipes.
  // Synthesis would merge them, so each is kept, because each is placed by its own loads. A shared
  // register reached the status counters 1 ns late on the routed strip.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_n <= reset_n_sync;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    dist_reset_n <= reset_n_sync;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    merge_reset_n <= reset_n_sync;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tag_reset_n <= reset_n_sync;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    status_reset_n <= reset_n_sync;
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : column_reset
    (* keep *)
    always_ff @(posedge clk) begin
      column_reset_n[c] <= reset_n_sync;
    end
  end

  // Pipe interfaces
  logic [PIPES-1:0] pipe_in_valid;
  logic [PIPES-1:0] pipe_in_credit;
  logic [PIPES-1:0] pipe_sec_valid;
  logic [PIPES-1:0][7:0] pipe_sec_id;
  logic [PIPES-1:0][3:0] pipe_sec_index;
  logic [PIPES-1:0] pipe_sec_last;
  logic [PIPES-1:0][255:0] pipe_sec_data;
  logic [PIPES-1:0] pipe_sec_credit;
  logic [PIPES-1:0] pipe_tag_valid;
  logic [PIPES-1:0][15:0] pipe_tag_data;
  logic [PIPES-1:0] pipe_tag_ack;
  logic [PIPES-1:0] pipe_idle;

  logic [COLUMNS-1:0] column_first;
  logic [COLUMNS-1:0][7:0] column_id;
  logic [COLUMNS-1:0][543:0] column_data;

  // Events and status
  logic tile_in_event;
  logic framing_error_event;
  logic input_stall_event;
  logic dist_idle;
  logic [PIPES-1:0] last_accepted;
  logic sector0_event;
  logic sector1_event;
  logic sector_stall_event;
  logic merge_empty;
  logic coded_event;
  logic raw_event;
  logic tag_stall_event;
  logic tag_merge_empty;

  cce_dist #(
    .PIPES(PIPES)
  ) u_dist (
    .clk                (clk),
    .rst_n              (dist_reset_n),
    .scan_en            (scan_en),
    .frag_valid         (frag_valid),
    .frag_ready         (frag_ready),
    .frag_first         (frag_first),
    .frag_id            (frag_id),
    .frag_data          (frag_data),
    .pipe_valid         (pipe_in_valid),
    .column_first       (column_first),
    .column_id          (column_id),
    .column_data        (column_data),
    .pipe_credit        (pipe_in_credit),
    .tile_in_event      (tile_in_event),
    .framing_error_event(framing_error_event),
    .input_stall_event  (input_stall_event),
    .idle               (dist_idle)
  );

  // Pipes 2c and 2c + 1 form column c
  for (genvar p = 0; p < PIPES; p++) begin : pipe
    localparam int COLUMN = p / 2;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] scan_chain_out;
    /* verilator lint_on UNUSEDSIGNAL */

    cce_pipe u_pipe (
      .clk       (clk),
      .rst_n     (column_reset_n[COLUMN]),
      .scan_en   (scan_en),
      .scan_in   (4'd0),
      .scan_out  (scan_chain_out),
      .in_valid  (pipe_in_valid[p]),
      .in_first  (column_first[COLUMN]),
      .in_id     (column_id[COLUMN]),
      .in_data   (column_data[COLUMN]),
      .in_credit (pipe_in_credit[p]),
      .sec_valid (pipe_sec_valid[p]),
      .sec_id    (pipe_sec_id[p]),
      .sec_index (pipe_sec_index[p]),
      .sec_last  (pipe_sec_last[p]),
      .sec_data  (pipe_sec_data[p]),
      .sec_credit(pipe_sec_credit[p]),
      .tag_valid (pipe_tag_valid[p]),
      .tag_data  (pipe_tag_data[p]),
      .tag_ack   (pipe_tag_ack[p]),
      .idle      (pipe_idle[p])
    );
  end

  cce_merge #(
    .PIPES(PIPES)
  ) u_merge (
    .clk            (clk),
    .rst_n          (merge_reset_n),
    .scan_en        (scan_en),
    .pipe_sec_valid (pipe_sec_valid),
    .pipe_sec_id    (pipe_sec_id),
    .pipe_sec_index (pipe_sec_index),
    .pipe_sec_last  (pipe_sec_last),
    .pipe_sec_data  (pipe_sec_data),
    .pipe_sec_credit(pipe_sec_credit),
    .sec0_valid     (sec0_valid),
    .sec0_ready     (sec0_ready),
    .sec0_id        (sec0_id),
    .sec0_index     (sec0_index),
    .sec0_last      (sec0_last),
    .sec0_data      (sec0_data),
    .sec1_valid     (sec1_valid),
    .sec1_ready     (sec1_ready),
    .sec1_id        (sec1_id),
    .sec1_index     (sec1_index),
    .sec1_last      (sec1_last),
    .sec1_data      (sec1_data),
    .last_accepted  (last_accepted),
    .sector0_event  (sector0_event),
    .sector1_event  (sector1_event),
    .stall_event    (sector_stall_event),
    .empty          (merge_empty)
  );

  cce_tag_merge #(
    .PIPES(PIPES)
  ) u_tag_merge (
    .clk          (clk),
    .rst_n        (tag_reset_n),
    .scan_en      (scan_en),
    .pipe_tag_valid(pipe_tag_valid),
    .pipe_tag_data(pipe_tag_data),
    .pipe_tag_ack (pipe_tag_ack),
    .last_accepted(last_accepted),
    .tag_valid    (tag_valid),
    .tag_ready    (tag_ready),
    .tag_data     (tag_data),
    .coded_event  (coded_event),
    .raw_event    (raw_event),
    .stall_event  (tag_stall_event),
    .empty        (tag_merge_empty)
  );

  // Register crossing
  logic request;
  logic [9:0] held_address;
  logic held_write;
  logic held_write_data;
  logic acknowledge;
  logic access_error;
  logic access;
  logic [9:0] access_address;
  logic access_write;
  logic access_write_data;
  logic [31:0] read_data;

  cce_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (ahb_hresetn),
    .scan_en        (scan_en),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hrdata         (ahb_hrdata),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .core_reset_n   (core_reset_n),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_write_data(held_write_data),
    .acknowledge    (acknowledge),
    .access_error   (access_error),
    .read_data      (read_data)
  );

  cce_ahb_core u_ahb_core (
    .clk            (clk),
    .scan_en        (scan_en),
    .core_reset_n   (core_reset_n),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_write_data(held_write_data),
    .acknowledge    (acknowledge),
    .access_error   (access_error),
    .access         (access),
    .address        (access_address),
    .write          (access_write),
    .write_data     (access_write_data)
  );

  cce_regs #(
    .PIPES(PIPES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (status_reset_n),
    .access             (access),
    .write              (access_write),
    .address            (access_address),
    .write_data         (access_write_data),
    .read_data          (read_data),
    .pipe_idle          (pipe_idle),
    .dist_idle          (dist_idle),
    .merge_empty        (merge_empty),
    .tag_merge_empty    (tag_merge_empty),
    .framing_error_event(framing_error_event),
    .tile_in_event      (tile_in_event),
    .coded_event        (coded_event),
    .raw_event          (raw_event),
    .sector0_event      (sector0_event),
    .sector1_event      (sector1_event),
    .input_stall_event  (input_stall_event),
    .sector_stall_event (sector_stall_event),
    .tag_stall_event    (tag_stall_event)
  );
endmodule
