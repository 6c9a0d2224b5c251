// Window read-out

module dmvr_readout
  import dmvr_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       scan_en,

  // subblock from the sequencer
  input  logic                                       start,
  input  logic [SLOT_BITS-1:0]                       start_slot,
  input  logic [1:0][2:0]                            start_luma_dx,
  input  logic [1:0][2:0]                            start_luma_dy,
  input  logic [1:0][1:0]                            start_chroma_dx,
  input  logic [1:0][1:0]                            start_chroma_dy,
  input  logic [CMD_BITS-1:0]                        start_sideband,
  output logic                                       busy,

  // rows written per slot and list
  input  logic [SLOTS-1:0][1:0][5:0]                 written_rows,

  // bank requests, per list
  input  logic [1:0][3:0]                            search_select,
  output logic [1:0][5:0]                            window_select,
  output logic [1:0][5:0]                            window_address,
  input  logic [1:0][5:0][ROW_DATA_BITS-1:0]         bank_rows,

  // window rows
  output logic                                       win_valid,
  input  logic                                       win_ready,
  output logic [BEAT_BITS-1:0]                       win_data,
  output logic [CMD_BITS-1:0]                        win_mv,

  output logic                                       event_subblock,
  output logic                                       event_stall
);

  // A row holds room from its request to its pop, five cycles in all. The
  // pick register keeps its row while the FIFO is full, so the FIFO and the
  // pick register give the five rows of room that one row per cycle needs.
  localparam int FIFO_ROWS = 4;
  localparam int ROOM_ROWS = FIFO_ROWS + 1;

  // last row of each component for H = 16 and H = 8
  localparam logic [4:0] LUMA_LAST_TALL = 5'd22;
  localparam logic [4:0] LUMA_LAST_SHORT = 5'd14;
  localparam logic [4:0] CHROMA_LAST_TALL = 5'd10;
  localparam logic [4:0] CHROMA_LAST_SHORT = 5'd6;

  // Clamp a row index into 0 .. last
  function automatic logic [4:0] clamp_row(
    input logic signed [6:0] target,
    input logic [4:0]        last
  );
    if (target < 0) begin
      return '0;
    end
    if (target > signed'(7'(last))) begin
      return last;
    end
    return target[4:0];
  endfunction

  // subblock being read out
  logic [SLOT_BITS-1:0] slot;
  logic                 tall;
  logic                 narrow;
  logic [1:0][2:0]      luma_dx;
  logic [1:0][2:0]      luma_dy;
  logic [1:0][1:0]      chroma_dx;
  logic [1:0][1:0]      chroma_dy;
  logic [4:0]           luma_last;
  logic [4:0]           chroma_last;
  logic                 sideband_clk;

  // row FIFOs, one per list, read together
  logic [1:0]                                    read_pointer;
  logic                                          pop;
  logic                                          head_last;
  logic [1:0][2:0]                               count_next;
  logic [1:0][FIFO_ROWS-1:0][ROW_DATA_BITS-1:0]  entry_data;
  logic [FIFO_ROWS-1:0]                          entry_first;
  logic [FIFO_ROWS-1:0]                          entry_last;
  logic [SLOTS-1:0][1:0][5:0]                    written_rows_late;

  assign luma_last = tall ? LUMA_LAST_TALL : LUMA_LAST_SHORT;
  assign chroma_last = tall ? CHROMA_LAST_TALL : CHROMA_LAST_SHORT;

  // Take the subblock
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
      tall <= 1'b0;
      narrow <= 1'b0;
      luma_dx <= '0;
      luma_dy <= '0;
      chroma_dx <= '0;
      chroma_dy <= '0;
    end else if (start) begin
      slot <= start_slot;
      tall <= start_sideband[CMD_SIZE_LSB +: 2] != SIZE_16X8;
      narrow <= start_sideband[CMD_SIZE_LSB +: 2] == SIZE_8X16;
      luma_dx <= start_luma_dx;
      luma_dy <= start_luma_dy;
      chroma_dx <= start_chroma_dx;
      chroma_dy <= start_chroma_dy;
    end
  end

  dmvr_clock_gate u_sideband_gate (
    .clk         (clk),
    .enable      (start || reset),
    .test_enable (scan_en),
    .gated_clk   (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    win_mv <= start_sideband;
  end

  // Copy the written-row counters beside the read-out a cycle late, to cut
  // the wire from the write unit out of the request path. A late count is
  // never above the true one while a slot is read, because a slot's counter
  // restarts only when a fetch reuses the slot after its read-out has ended.
  always_ff @(posedge clk) begin
    written_rows_late <= written_rows;
  end

  // Read each list's rows into its FIFO
  for (genvar x = 0; x < 2; x++) begin : g_list
    logic                                         fetching;
    logic                                         chroma;
    logic [4:0]                                   row;
    logic [4:0]                                   source_row;
    logic [5:0]                                   source_beat;
    logic [4:0]                                   next_source_row;
    logic [5:0]                                   next_source_beat;
    logic [4:0]                                   start_source_row;
    logic                                         request_valid;
    logic                                         request_first;
    logic                                         request_last;
    logic                                         granted;
    logic                                         ask;
    logic [3:0]                                   reserved;
    logic                                         read_valid;
    logic [5:0]                                   read_select;
    logic                                         read_first;
    logic                                         read_last;
    logic                                         mouth_valid;
    logic [5:0]                                   mouth_select;
    logic                                         mouth_first;
    logic                                         mouth_last;
    logic                                         mouth_chroma;
    logic                                         pick_valid;
    logic                                         fifo_write;
    logic                                         pick_first;
    logic                                         pick_last;
    logic                                         pick_chroma;
    logic                                         pick_clk;
    logic [LUMA_ROW_SAMPLES-1:0][SAMPLE_BITS-1:0] picked;
    logic [2:0]                                   count;
    logic [1:0]                                   write_pointer;
    logic [LUMA_ROW_SAMPLES-1:0][SAMPLE_BITS-1:0] source_samples;
    logic [LUMA_ROW_SAMPLES+3:0][SAMPLE_BITS-1:0] padded;
    logic [LUMA_ROW_SAMPLES-1:0][SAMPLE_BITS-1:0] shifted;

    // Clamp the next row's source into the window, a row ahead of its
    // request so that the written-row check starts from a register
    always_comb begin
      if (!chroma && row == luma_last) begin
        next_source_row = clamp_row(7'(signed'(chroma_dy[x])), chroma_last);
        next_source_beat = 6'(luma_last) + 6'd1 + 6'(next_source_row);
      end else if (chroma) begin
        next_source_row = clamp_row(7'(row) + 7'd1 + 7'(signed'(chroma_dy[x])), chroma_last);
        next_source_beat = 6'(luma_last) + 6'd1 + 6'(next_source_row);
      end else begin
        next_source_row = clamp_row(7'(row) + 7'd1 + 7'(signed'(luma_dy[x])), luma_last);
        next_source_beat = 6'(next_source_row);
      end
    end

    // Start at row 0, which a downward shift moves to row dy
    assign start_source_row = start_luma_dy[x][2] ? 5'd0 : 5'(start_luma_dy[x]);

    // Wait while a search read holds the request's bank
    assign request_valid = window_select[x] != '0;
    assign granted = request_valid && (window_select[x][3:0] & search_select[x]) == '0;

    // Ask for the next row once it is written and there is room.
    // Rows in the request, read, mouth and pick stages hold room too,
    // and a row leaving this cycle frees one.
    assign reserved = 4'(count) + 4'(request_valid) + 4'(read_valid) + 4'(mouth_valid) + 4'(pick_valid);
    assign ask = fetching && (!request_valid || granted) && reserved < 4'(ROOM_ROWS) + 4'(pop) && written_rows_late[slot][x] > source_beat;

    always_ff @(posedge clk) begin
      if (reset) begin
        fetching <= 1'b0;
        chroma <= 1'b0;
        row <= '0;
        source_row <= '0;
        source_beat <= '0;
        window_select[x] <= '0;
      end else begin
        if (start) begin
          fetching <= 1'b1;
          chroma <= 1'b0;
          row <= '0;
          source_row <= start_source_row;
          source_beat <= 6'(start_source_row);
        end else if (ask) begin
          source_row <= next_source_row;
          source_beat <= next_source_beat;
          if (!chroma && row == luma_last) begin
            chroma <= 1'b1;
            row <= '0;
          end else if (chroma && row == chroma_last) begin
            fetching <= 1'b0;
          end else begin
            row <= row + 5'd1;
          end
        end
        if (ask) begin
          window_select[x] <= chroma ? 6'(6'b01_0000 << source_row[0]) : 6'(6'b00_0001 << source_row[1:0]);
        end else if (granted) begin
          window_select[x] <= '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ask) begin
        window_address[x] <= {slot, chroma ? source_row[3:1] : source_row[4:2]};
        request_first <= !chroma && row == '0;
        request_last <= chroma && row == chroma_last;
      end
    end

    // Follow the granted row to the channel mouth
    always_ff @(posedge clk) begin
      if (reset) begin
        read_valid <= 1'b0;
        mouth_valid <= 1'b0;
      end else begin
        read_valid <= granted;
        mouth_valid <= read_valid;
      end
    end

    always_ff @(posedge clk) begin
      read_select <= window_select[x];
      read_first <= request_first;
      read_last <= request_last;
      mouth_select <= read_select;
      mouth_first <= read_first;
      mouth_last <= read_last;
    end

    // Pick the row from its bank
    always_comb begin
      source_samples = '0;
      for (int m = 0; m < 6; m++) begin
        source_samples = source_samples | ({ROW_DATA_BITS{mouth_select[m]}} & bank_rows[x][m]);
      end
    end

    assign mouth_chroma = mouth_select[5:4] != '0;

    // Register the picked row beside the FIFO. The channel mouths span the
    // die, so the row's wire and the column shift take a cycle each.
    // The row waits here while the FIFO is full. No row reaches the mouth
    // then, because the FIFO and the pick register hold all the room.
    assign fifo_write = pick_valid && count != 3'(FIFO_ROWS);

    always_ff @(posedge clk) begin
      if (reset) begin
        pick_valid <= 1'b0;
      end else begin
        pick_valid <= mouth_valid || (pick_valid && !fifo_write);
      end
    end

    dmvr_clock_gate u_pick_gate (
      .clk         (clk),
      .enable      (mouth_valid || reset),
      .test_enable (scan_en),
      .gated_clk   (pick_clk)
    );

    always_ff @(posedge pick_clk) begin
      picked <= source_samples;
      pick_first <= mouth_first;
      pick_last <= mouth_last;
      pick_chroma <= mouth_chroma;
    end

    assign padded = {{2{SAMPLE_BITS'(0)}}, picked, {2{SAMPLE_BITS'(0)}}};

    // Shift and clamp the columns.
    // Each output sample takes one of its five neighbours, picked from the
    // shift and the window width alone, or 0 outside the window.
    for (genvar p = 0; p < LUMA_ROW_SAMPLES; p++) begin : g_column
      logic [4:0] pick;

      always_comb begin
        int columns;
        int base;
        int column;
        int source;
        if (pick_chroma) begin
          columns = narrow ? 7 : CHROMA_ROW_SAMPLES;
          base = p < CHROMA_ROW_SAMPLES ? 0 : CHROMA_ROW_SAMPLES;
          column = p - base;
          source = column + int'(signed'(chroma_dx[x]));
        end else begin
          columns = narrow ? 15 : LUMA_ROW_SAMPLES;
          base = 0;
          column = p;
          source = column + int'(signed'(luma_dx[x]));
        end
        if (source < 0) begin
          source = 0;
        end else if (source > columns - 1) begin
          source = columns - 1;
        end
        pick = '0;
        if (column < columns && p < 2 * CHROMA_ROW_SAMPLES + int'(!pick_chroma)) begin
          pick[base + source - p + 2] = 1'b1;
        end
      end

      always_comb begin
        shifted[p] = '0;
        for (int k = 0; k < 5; k++) begin
          shifted[p] = shifted[p] | ({SAMPLE_BITS{pick[k]}} & padded[p+k]);
        end
      end
    end

    // Write the FIFO
    for (genvar i = 0; i < FIFO_ROWS; i++) begin : g_entry
      logic                     entry_clk;
      logic [ROW_DATA_BITS-1:0] data;

      dmvr_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((fifo_write && write_pointer == 2'(i)) || reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= shifted;
      end

      assign entry_data[x][i] = data;

      // Keep the framing with list 0's rows
      if (x == 0) begin : g_framing
        logic first;
        logic last;

        always_ff @(posedge entry_clk) begin
          first <= pick_first;
          last <= pick_last;
        end

        assign entry_first[i] = first;
        assign entry_last[i] = last;
      end
    end

    assign count_next[x] = count + 3'(fifo_write) - 3'(pop);

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
        write_pointer <= '0;
      end else begin
        count <= count_next[x];
        if (fifo_write) begin
          write_pointer <= write_pointer + 2'd1;
        end
      end
    end

    assign win_data[x*HALF_BEAT_BITS +: HALF_BEAT_BITS] = {entry_last[read_pointer], entry_first[read_pointer], entry_data[x][read_pointer]};
  end

  // Send a beat when both lists hold its row.
  // win_ready moves only the read pointer and the valid and count bits.
  assign pop = win_valid && win_ready;
  assign head_last = entry_last[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid <= 1'b0;
      read_pointer <= '0;
      busy <= 1'b0;
      event_subblock <= 1'b0;
      event_stall <= 1'b0;
    end else begin
      win_valid <= count_next[0] != '0 && count_next[1] != '0;
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (pop && head_last) begin
        busy <= 1'b0;
      end
      event_subblock <= pop && head_last;
      event_stall <= win_valid && !win_ready;
    end
  end

endmodule
