// Subblock sequencer

module dmvr_sequencer
  import dmvr_pkg::*;
#(
  parameter int TAG_BITS = 8
) (
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       scan_en,

  // commands
  input  logic                                       cmd_valid,
  output logic                                       cmd_ready,
  input  logic [CMD_BITS-1:0]                        cmd_data,

  // staging settings
  input  logic                                       core_refine_en,
  input  logic                                       core_eterm_en,
  input  logic                                       core_settings_valid,

  // window fetch
  output logic                                       fetch_start,
  output logic [SLOT_BITS-1:0]                       fetch_slot,
  output logic [1:0]                                 fetch_size,
  input  logic                                       fetch_done,
  input  logic [SLOTS-1:0][1:0][5:0]                 written_rows,

  // search reads, per list
  output logic [1:0][3:0]                            search_select,
  output logic [1:0][5:0]                            search_address_even,
  output logic [1:0][5:0]                            search_address_odd,
  input  logic [1:0][3:0][ROW_DATA_BITS-1:0]         luma_rows,

  // interpolator inputs
  output logic                                       interp_valid,
  output logic [1:0][ROW_DATA_BITS-1:0]              interp_row_top,
  output logic [1:0][ROW_DATA_BITS-1:0]              interp_row_bottom,
  output logic [1:0][3:0]                            interp_frac_x,
  output logic [1:0][3:0]                            interp_frac_y,
  output logic [SLOT_BITS-1:0]                       interp_slot,
  output logic [2:0]                                 interp_dy_index,
  output logic                                       interp_pass_first,
  output logic                                       interp_pass_last,
  output logic                                       interp_width8,

  // argmin
  output logic                                       argmin_start,
  output logic [TAG_BITS-1:0]                        argmin_tag,
  output logic [1:0]                                 argmin_size,
  output logic                                       argmin_eterm_en,
  input  logic                                       eterm_valid,
  input  logic                                       eterm,
  input  logic                                       sad_release,
  input  logic                                       result_valid,
  output logic                                       result_ready,
  input  logic signed [6:0]                          result_dmv_x,
  input  logic signed [6:0]                          result_dmv_y,
  input  logic                                       result_bdof_off,
  input  logic                                       result_eterm,
  output logic                                       event_eterm,

  // refined vectors
  output logic                                       rv_valid,
  input  logic                                       rv_ready,
  output logic [TMV_BITS-1:0]                        rv_data,

  // read-out
  output logic                                       readout_start,
  output logic [SLOT_BITS-1:0]                       readout_slot,
  output logic [1:0][2:0]                            readout_luma_dx,
  output logic [1:0][2:0]                            readout_luma_dy,
  output logic [1:0][1:0]                            readout_chroma_dx,
  output logic [1:0][1:0]                            readout_chroma_dy,
  output logic [CMD_BITS-1:0]                        readout_sideband,
  input  logic                                       readout_busy,
  input  logic                                       readout_done
);

  // Open the next window 12 search rows before the current search ends.
  // An earlier start only lengthens the window latency, and a later one
  // would stall the next centre pass on rows not yet written.
  localparam logic [5:0] FETCH_LEAD = 6'd12;
  localparam logic [1:0] MAX_IN_FLIGHT = 2'd3;
  localparam int COMMAND_BITS = CMD_CTU_LAST_BIT + 1;

  // search rows per subblock: five dy passes of H/2 rows
  localparam logic [5:0] SEARCH_ROWS_TALL = 6'd40;
  localparam logic [5:0] SEARCH_ROWS_SHORT = 6'd20;

  // Order the passes centre first
  function automatic logic signed [2:0] pass_dy(input logic [2:0] pass);
    case (pass)
      3'd0: return 3'sd0;
      3'd1: return -3'sd2;
      3'd2: return -3'sd1;
      3'd3: return 3'sd1;
      default: return 3'sd2;
    endcase
  endfunction

  // Add dmv to a vector and clip it to 18 bits
  function automatic logic [MV_BITS-1:0] clip_vector(
    input logic [MV_BITS-1:0] vector,
    input logic signed [7:0]  delta
  );
    logic signed [MV_BITS:0] sum;
    sum = signed'({vector[MV_BITS-1], vector}) + (MV_BITS + 1)'(delta);
    if (sum[MV_BITS] != sum[MV_BITS-1]) begin
      return sum[MV_BITS] ? {1'b1, {(MV_BITS - 1){1'b0}}} : {1'b0, {(MV_BITS - 1){1'b1}}};
    end
    return sum[MV_BITS-1:0];
  endfunction

  // Add dmv to the low vector bits; bits 6:4 and 6:5 are the integer shifts
  function automatic logic [7:0] shift_sum(
    input logic [4:0]        fraction,
    input logic signed [7:0] delta
  );
    return {3'b000, fraction} + delta;
  endfunction

  // fetch
  logic       fetch_busy;
  logic       head_fetched;
  logic [1:0] in_flight;
  logic       credit;
  logic       fetch_open;

  // search stage
  logic                    search_valid;
  logic                    search_issuing;
  logic                    search_started;
  logic                    search_refine;
  logic                    search_eterm_en;
  logic                    sad_free;
  logic [SLOT_BITS-1:0]    search_slot;
  logic [COMMAND_BITS-1:0] search_command;
  logic [2:0]              pass;
  logic [2:0]              row_index;
  logic [2:0]              row_last;
  logic [5:0]              rows_left;
  logic [1:0][4:0]         top_row;
  logic [1:0][4:0]         bottom_row;
  logic [1:0][5:0]         written;
  logic signed [2:0]       dy;
  logic signed [2:0]       next_dy;
  logic                    search_tall;
  logic                    search_narrow;
  logic                    rows_ready;
  logic                    stop;
  logic                    issue;
  logic                    pop;
  logic                    search_clk;

  // read pipeline: request, macro read, channel mouth
  logic                 request_valid;
  logic [1:0][3:0]      request_top_select;
  logic [SLOT_BITS-1:0] request_slot;
  logic [2:0]           request_dy_index;
  logic                 request_first;
  logic                 request_last;
  logic                 request_width8;
  logic                 read_valid;
  logic [1:0][3:0]      read_top_select;
  logic [SLOT_BITS-1:0] read_slot;
  logic [2:0]           read_dy_index;
  logic                 read_first;
  logic                 read_last;
  logic                 read_width8;
  logic                 mouth_valid;
  logic [1:0][3:0]      mouth_top_select;
  logic [SLOT_BITS-1:0] mouth_slot;
  logic [2:0]           mouth_dy_index;
  logic                 mouth_first;
  logic                 mouth_last;
  logic                 mouth_width8;

  // result stage
  logic                    result_stage_valid;
  logic                    result_waiting;
  logic                    result_sending;
  logic                    result_sent;
  logic [SLOT_BITS-1:0]    result_slot;
  logic [COMMAND_BITS-1:0] result_command;
  logic                    result_bdof;
  logic [1:0][2:0]         result_luma_dx;
  logic [1:0][2:0]         result_luma_dy;
  logic [1:0][1:0]         result_chroma_dx;
  logic [1:0][1:0]         result_chroma_dy;
  logic                    move;
  logic                    take;
  logic                    result_clk;
  logic signed [7:0]       delta_x;
  logic signed [7:0]       delta_y;
  logic [MV_BITS-1:0]      mv0_x;
  logic [MV_BITS-1:0]      mv0_y;
  logic [MV_BITS-1:0]      mv1_x;
  logic [MV_BITS-1:0]      mv1_y;
  logic [1:0][7:0]         luma_sum_x;
  logic [1:0][7:0]         luma_sum_y;
  logic [1:0][7:0]         chroma_sum_x;
  logic [1:0][7:0]         chroma_sum_y;

  // Open a window slot for the queue head.
  // The credit holds the next window back until the current search is
  // nearly done, and at most three windows are in flight.
  assign credit = !search_valid || rows_left <= FETCH_LEAD;
  assign fetch_open = cmd_valid && !head_fetched && !fetch_busy && in_flight != MAX_IN_FLIGHT && credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_start <= 1'b0;
      fetch_slot <= '0;
      fetch_size <= '0;
      fetch_busy <= 1'b0;
      head_fetched <= 1'b0;
      in_flight <= '0;
    end else begin
      fetch_start <= fetch_open;
      if (fetch_open) begin
        fetch_slot <= fetch_slot + 1'b1;
        fetch_size <= cmd_data[CMD_SIZE_LSB +: 2];
      end
      if (fetch_open) begin
        fetch_busy <= 1'b1;
      end else if (fetch_done) begin
        fetch_busy <= 1'b0;
      end
      if (fetch_open) begin
        head_fetched <= 1'b1;
      end else if (pop) begin
        head_fetched <= 1'b0;
      end
      in_flight <= in_flight + 2'(fetch_open) - 2'(readout_done);
    end
  end

  // Take the fetched head into the search stage
  assign pop = cmd_valid && head_fetched && !search_valid && core_settings_valid;
  assign cmd_ready = pop;

  dmvr_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (pop || reset),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_command <= cmd_data[COMMAND_BITS-1:0];
  end

  assign search_tall = search_command[CMD_SIZE_LSB +: 2] != SIZE_16X8;
  assign search_narrow = search_command[CMD_SIZE_LSB +: 2] == SIZE_8X16;
  assign row_last = search_tall ? 3'd7 : 3'd3;

  // Issue a row once both lists have written it.
  // A search read never waits for a bank, because it has the first
  // priority. A subblock's first row also waits until the argmin releases
  // the accumulators.
  assign written[0] = written_rows[search_slot][0];
  assign written[1] = written_rows[search_slot][1];
  assign rows_ready = written[0] > 6'(bottom_row[0]) && written[1] > 6'(bottom_row[1]);

  // Stop at an early termination and drop the remaining passes
  assign stop = eterm_valid && eterm && search_started && search_issuing;
  assign issue = search_issuing && rows_ready && (search_started || sad_free || sad_release) && !stop;

  assign dy = pass_dy(pass);
  assign next_dy = pass_dy(pass + 3'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
      search_issuing <= 1'b0;
      search_started <= 1'b0;
      search_refine <= 1'b0;
      search_eterm_en <= 1'b0;
      search_slot <= '0;
      sad_free <= 1'b1;
      pass <= '0;
      row_index <= '0;
      rows_left <= '0;
      top_row <= '0;
      bottom_row <= '0;
    end else begin
      if (issue && !search_started) begin
        sad_free <= 1'b0;
      end else if (sad_release) begin
        sad_free <= 1'b1;
      end

      if (pop) begin
        search_valid <= 1'b1;
        search_issuing <= core_refine_en;
        search_started <= 1'b0;
        search_refine <= core_refine_en;
        search_eterm_en <= core_eterm_en;
        search_slot <= fetch_slot;
        pass <= '0;
        row_index <= '0;
        if (!core_refine_en) begin
          rows_left <= '0;
        end else if (cmd_data[CMD_SIZE_LSB +: 2] == SIZE_16X8) begin
          rows_left <= SEARCH_ROWS_SHORT;
        end else begin
          rows_left <= SEARCH_ROWS_TALL;
        end
        top_row <= {5'd3, 5'd3};
        bottom_row <= {5'd4, 5'd4};
      end else if (move) begin
        search_valid <= 1'b0;
      end

      if (stop) begin
        search_issuing <= 1'b0;
        rows_left <= '0;
      end else if (issue) begin
        search_started <= 1'b1;
        rows_left <= rows_left - 6'd1;
        if (rows_left == 6'd1) begin
          search_issuing <= 1'b0;
        end
        if (row_index == row_last) begin
          row_index <= '0;
          pass <= pass + 3'd1;
          top_row[0] <= 5'(5'sd3 + next_dy);
          top_row[1] <= 5'(5'sd3 - next_dy);
          bottom_row[0] <= 5'(5'sd4 + next_dy);
          bottom_row[1] <= 5'(5'sd4 - next_dy);
        end else begin
          row_index <= row_index + 3'd1;
          top_row[0] <= top_row[0] + 5'd2;
          top_row[1] <= top_row[1] + 5'd2;
          bottom_row[0] <= bottom_row[0] + 5'd2;
          bottom_row[1] <= bottom_row[1] + 5'd2;
        end
      end
    end
  end

  // Tell the argmin about the first row
  always_ff @(posedge clk) begin
    if (reset) begin
      argmin_start <= 1'b0;
    end else begin
      argmin_start <= issue && !search_started;
    end
  end

  assign argmin_tag = TAG_BITS'({search_slot, {(TAG_BITS - SLOT_BITS){1'b0}}});
  assign argmin_size = search_command[CMD_SIZE_LSB +: 2];
  assign argmin_eterm_en = search_eterm_en;

  // Hold the phases until the next subblock's first row.
  // Rows of a terminated subblock may still pass through with these
  // phases, but the argmin drops them by their tag.
  always_ff @(posedge clk) begin
    if (issue && !search_started) begin
      interp_frac_x[0] <= search_command[CMD_MV0_X_LSB +: 4];
      interp_frac_y[0] <= search_command[CMD_MV0_Y_LSB +: 4];
      interp_frac_x[1] <= search_command[CMD_MV1_X_LSB +: 4];
      interp_frac_y[1] <= search_command[CMD_MV1_Y_LSB +: 4];
    end
  end

  // Register the search request of both rows of each list
  always_ff @(posedge clk) begin
    if (reset) begin
      search_select <= '0;
      request_valid <= 1'b0;
      read_valid <= 1'b0;
      mouth_valid <= 1'b0;
      interp_valid <= 1'b0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        search_select[x] <= issue ? 4'(4'b0001 << top_row[x][1:0]) | 4'(4'b0001 << bottom_row[x][1:0]) : 4'b0000;
      end
      request_valid <= issue;
      read_valid <= request_valid;
      mouth_valid <= read_valid;
      interp_valid <= mouth_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (top_row[x][0]) begin
        search_address_even[x] <= {search_slot, bottom_row[x][4:2]};
        search_address_odd[x] <= {search_slot, top_row[x][4:2]};
      end else begin
        search_address_even[x] <= {search_slot, top_row[x][4:2]};
        search_address_odd[x] <= {search_slot, bottom_row[x][4:2]};
      end
      request_top_select[x] <= 4'(4'b0001 << top_row[x][1:0]);
    end
    request_slot <= search_slot;
    request_dy_index <= 3'(dy + 3'sd2);
    request_first <= row_index == '0;
    request_last <= row_index == row_last;
    request_width8 <= search_narrow;
  end

  // Follow the rows to the channel mouth
  always_ff @(posedge clk) begin
    read_top_select <= request_top_select;
    read_slot <= request_slot;
    read_dy_index <= request_dy_index;
    read_first <= request_first;
    read_last <= request_last;
    read_width8 <= request_width8;
    mouth_top_select <= read_top_select;
    mouth_slot <= read_slot;
    mouth_dy_index <= read_dy_index;
    mouth_first <= read_first;
    mouth_last <= read_last;
    mouth_width8 <= read_width8;
  end

  // Carry the rows to the interpolators
  for (genvar x = 0; x < 2; x++) begin : g_transport
    logic                     transport_clk;
    logic [ROW_DATA_BITS-1:0] top;
    logic [ROW_DATA_BITS-1:0] bottom;
    logic [ROW_DATA_BITS-1:0] top_next;
    logic [ROW_DATA_BITS-1:0] bottom_next;

    dmvr_clock_gate u_transport_gate (
      .clk         (clk),
      .enable      (mouth_valid || reset),
      .test_enable (scan_en),
      .gated_clk   (transport_clk)
    );

    // Take the top row from its bank and the bottom row from the next
    always_comb begin
      top_next = '0;
      bottom_next = '0;
      for (int b = 0; b < 4; b++) begin
        top_next = top_next | ({ROW_DATA_BITS{mouth_top_select[x][b]}} & luma_rows[x][b]);
        bottom_next = bottom_next | ({ROW_DATA_BITS{mouth_top_select[x][b]}} & luma_rows[x][(b + 1) % 4]);
      end
    end

    always_ff @(posedge transport_clk) begin
      top <= top_next;
      bottom <= bottom_next;
    end

    assign interp_row_top[x] = top;
    assign interp_row_bottom[x] = bottom;
  end

  always_ff @(posedge clk) begin
    interp_slot <= mouth_slot;
    interp_dy_index <= mouth_dy_index;
    interp_pass_first <= mouth_first;
    interp_pass_last <= mouth_last;
    interp_width8 <= mouth_width8;
  end

  // Move the searched subblock on to wait for its refinement
  assign move = search_valid && !search_issuing && !result_stage_valid;
  assign result_ready = result_waiting;
  assign take = result_valid && result_waiting;

  // Refine both vectors; list 1 moves by -dmv
  assign delta_x = 8'(result_dmv_x);
  assign delta_y = 8'(result_dmv_y);
  assign mv0_x = result_command[CMD_MV0_X_LSB +: MV_BITS];
  assign mv0_y = result_command[CMD_MV0_Y_LSB +: MV_BITS];
  assign mv1_x = result_command[CMD_MV1_X_LSB +: MV_BITS];
  assign mv1_y = result_command[CMD_MV1_Y_LSB +: MV_BITS];

  // Shift by the integer part of the unclipped refined vectors.
  // Luma keeps four fraction bits and chroma five.
  assign luma_sum_x[0] = shift_sum({1'b0, mv0_x[3:0]}, delta_x);
  assign luma_sum_y[0] = shift_sum({1'b0, mv0_y[3:0]}, delta_y);
  assign luma_sum_x[1] = shift_sum({1'b0, mv1_x[3:0]}, -delta_x);
  assign luma_sum_y[1] = shift_sum({1'b0, mv1_y[3:0]}, -delta_y);
  assign chroma_sum_x[0] = shift_sum(mv0_x[4:0], delta_x);
  assign chroma_sum_y[0] = shift_sum(mv0_y[4:0], delta_y);
  assign chroma_sum_x[1] = shift_sum(mv1_x[4:0], -delta_x);
  assign chroma_sum_y[1] = shift_sum(mv1_y[4:0], -delta_y);

  dmvr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (move || take || reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (move) begin
      result_command <= search_command;
      result_slot <= search_slot;
      result_bdof <= 1'b0;
      result_luma_dx <= '0;
      result_luma_dy <= '0;
      result_chroma_dx <= '0;
      result_chroma_dy <= '0;
    end else if (take) begin
      result_command[CMD_MV0_X_LSB +: MV_BITS] <= clip_vector(mv0_x, delta_x);
      result_command[CMD_MV0_Y_LSB +: MV_BITS] <= clip_vector(mv0_y, delta_y);
      result_command[CMD_MV1_X_LSB +: MV_BITS] <= clip_vector(mv1_x, -delta_x);
      result_command[CMD_MV1_Y_LSB +: MV_BITS] <= clip_vector(mv1_y, -delta_y);
      result_bdof <= result_bdof_off;
      for (int x = 0; x < 2; x++) begin
        result_luma_dx[x] <= luma_sum_x[x][6:4];
        result_luma_dy[x] <= luma_sum_y[x][6:4];
        result_chroma_dx[x] <= chroma_sum_x[x][6:5];
        result_chroma_dy[x] <= chroma_sum_y[x][6:5];
      end
    end
  end

  // Send the refined pair, then hand the subblock to the read-out
  assign readout_start = result_stage_valid && (result_sent || (result_sending && rv_ready)) && !readout_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_stage_valid <= 1'b0;
      result_waiting <= 1'b0;
      result_sending <= 1'b0;
      result_sent <= 1'b0;
      event_eterm <= 1'b0;
    end else begin
      event_eterm <= take && result_eterm;
      if (move) begin
        result_stage_valid <= 1'b1;
        result_waiting <= search_refine;
        result_sending <= !search_refine;
      end else if (take) begin
        result_waiting <= 1'b0;
        result_sending <= 1'b1;
      end else if (readout_start) begin
        result_stage_valid <= 1'b0;
        result_sending <= 1'b0;
        result_sent <= 1'b0;
      end else if (result_sending && rv_ready) begin
        result_sending <= 1'b0;
        result_sent <= 1'b1;
      end
    end
  end

  assign rv_valid = result_sending;

  always_comb begin
    rv_data = '0;
    rv_data[TMV_MV0_X_LSB +: MV_BITS] = mv0_x;
    rv_data[TMV_MV0_Y_LSB +: MV_BITS] = mv0_y;
    rv_data[TMV_REF_IDX0_LSB +: 4] = result_command[CMD_REF_IDX0_LSB +: 4];
    rv_data[TMV_POS_X_LSB +: 4] = result_command[CMD_POS_X_LSB +: 4];
    rv_data[TMV_CTU_LAST_BIT] = result_command[CMD_CTU_LAST_BIT];
    rv_data[TMV_MV1_X_LSB +: MV_BITS] = mv1_x;
    rv_data[TMV_MV1_Y_LSB +: MV_BITS] = mv1_y;
    rv_data[TMV_REF_IDX1_LSB +: 4] = result_command[CMD_REF_IDX1_LSB +: 4];
    rv_data[TMV_POS_Y_LSB +: 4] = result_command[CMD_POS_Y_LSB +: 4];
  end

  assign readout_slot = result_slot;
  assign readout_luma_dx = result_luma_dx;
  assign readout_luma_dy = result_luma_dy;
  assign readout_chroma_dx = result_chroma_dx;
  assign readout_chroma_dy = result_chroma_dy;

  always_comb begin
    readout_sideband = CMD_BITS'(result_command);
    readout_sideband[CMD_BDOF_OFF_BIT] = result_bdof;
  end

endmodule
