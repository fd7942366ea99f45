// Surface extraction: a tracked peak of |amplitude| per column, refined to 1/16 row. Each column
// reads its search window plus one row on either side from the image banks, one row a cycle,
// and the next column's window is set once the last row of this one has been compared.
// surface_refine turns the peak and its neighbours into the depth on the column stream.
module surface_extract (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [5:0]   surf_row_min,
  input  logic [5:0]   surf_row_max,
  input  logic [2:0]   track_win,
  output logic [1:0]   ibank_ce,
  output logic [15:0]  ibank_addr,
  input  logic [511:0] ibank_rdata,
  output logic         col_valid,
  output logic [5:0]   col_index,
  output logic [15:0]  col_depth,
  output logic         busy
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN,
    FINISH
  } state_t;

  state_t state;

  logic [5:0] column;
  logic [5:0] window_low;
  logic [5:0] window_high;
  logic [5:0] read_row;
  logic [5:0] read_last;

  logic        valid0;
  logic [5:0]  row0;
  logic        last0;
  logic        valid1;
  logic [5:0]  row1;
  logic        last1;
  logic [15:0] select1;
  logic        valid2;
  logic [5:0]  row2;
  logic        last2;
  logic [31:0] pixel2;
  logic        valid3;
  logic [5:0]  row3;
  logic        last3;
  logic [31:0] magnitude3;

  logic        column_end;
  logic        have_peak;
  logic        peak_pending;
  logic [5:0]  peak_row;
  logic [31:0] peak_magnitude;
  logic [31:0] above_magnitude;
  logic [31:0] below_magnitude;
  logic [31:0] previous_magnitude;

  logic       refine_idle;
  logic       refine_load;
  logic [5:0] top_row;
  logic [6:0] track_low;
  logic [6:0] track_high;
  logic [5:0] next_low;
  logic [5:0] next_high;
  logic [5:0] column_low;
  logic [5:0] column_high;
  logic       in_window;
  logic       new_peak;
  logic [31:0] selected;

  // window arithmetic
  assign top_row = (surf_row_max < surf_row_min) ? surf_row_min : surf_row_max;
  assign track_low = {1'b0, peak_row} - {4'd0, track_win};
  assign track_high = {1'b0, peak_row} + {4'd0, track_win};
  assign next_low = (track_low[6] || track_low[5:0] < surf_row_min) ? surf_row_min : track_low[5:0];
  assign next_high = (track_high > {1'b0, top_row}) ? top_row : track_high[5:0];
  assign column_low = (state == IDLE) ? surf_row_min : next_low;
  assign column_high = (state == IDLE) ? top_row : next_high;
  assign refine_load = (state == DRAIN) && column_end && refine_idle;

  // column sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      column <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            busy <= 1'b1;
            column <= 6'd0;
          end
        end
        READ: begin
          if (read_row == read_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (refine_load) begin
            if (column == 6'd63) begin
              state <= FINISH;
            end else begin
              state <= READ;
              column <= column + 6'd1;
            end
          end
        end
        FINISH: begin
          if (refine_idle && !col_valid) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE && start) || (refine_load && column != 6'd63)) begin
      window_low <= column_low;
      window_high <= column_high;
      read_row <= (column_low == 6'd0) ? 6'd0 : column_low - 6'd1;
      read_last <= (column_high == 6'd63) ? 6'd63 : column_high + 6'd1;
    end else if (state == READ) begin
      read_row <= read_row + 6'd1;
    end
  end

  // bank reads, all zero while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      ibank_ce <= 2'b00;
      ibank_addr <= 16'd0;
      valid0 <= 1'b0;
    end else if (state == READ) begin
      ibank_ce <= read_row[5] ? 2'b10 : 2'b01;
      ibank_addr <= read_row[5] ? {read_row[4:0], column[5:3], 8'd0} : {8'd0, read_row[4:0], column[5:3]};
      valid0 <= 1'b1;
    end else begin
      ibank_ce <= 2'b00;
      ibank_addr <= 16'd0;
      valid0 <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    row0 <= read_row;
    last0 <= (read_row == read_last);
  end

  // read data: the pixel select is AND-OR with a registered one-hot, so little logic
  // sits between the macro and pixel2
  always_comb begin
    selected = 32'd0;
    for (int i = 0; i < 16; i++) begin
      selected = selected | (ibank_rdata[32 * i +: 32] & {32{select1[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    row1 <= row0;
    last1 <= last0;
    select1 <= 16'd1 << {row0[5], column[2:0]};
    row2 <= row1;
    last2 <= last1;
    pixel2 <= selected;
    row3 <= row2;
    last3 <= last2;
    magnitude3 <= pixel2[31] ? 32'(-pixel2) : pixel2;
  end

  // peak tracking, ties keep the lower row
  assign in_window = (row3 >= window_low) && (row3 <= window_high);
  assign new_peak = valid3 && in_window && (!have_peak || magnitude3 > peak_magnitude);

  always_ff @(posedge clk) begin
    if (rst) begin
      column_end <= 1'b0;
      have_peak <= 1'b0;
      peak_pending <= 1'b0;
    end else begin
      if (valid3 && last3) begin
        column_end <= 1'b1;
      end else if (refine_load) begin
        column_end <= 1'b0;
      end
      if (refine_load) begin
        have_peak <= 1'b0;
      end else if (new_peak) begin
        have_peak <= 1'b1;
      end
      if (valid3) begin
        peak_pending <= new_peak;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      previous_magnitude <= magnitude3;
    end
    if (valid3 && peak_pending) begin
      below_magnitude <= magnitude3;
    end
    if (new_peak) begin
      peak_row <= row3;
      peak_magnitude <= magnitude3;
      above_magnitude <= previous_magnitude;
    end
  end

  surface_refine u_refine (
    .clk       (clk),
    .rst       (rst),
    .load      (refine_load),
    .above     (above_magnitude),
    .peak      (peak_magnitude),
    .below     (below_magnitude),
    .on_edge   (peak_row == 6'd0 || peak_row == 6'd63),
    .row       (peak_row),
    .column    (column),
    .idle      (refine_idle),
    .col_valid (col_valid),
    .col_index (col_index),
    .col_depth (col_depth)
  );

endmodule
