// Image stream to the east edge, rows z = 0..63 with x inner.
// We read the image bank once per pixel and keep only that pixel's 32 bits,
// which costs far fewer registers than buffering whole words. Reads are issued
// against a four-entry queue by credit, and a two-entry skid buffer at the pins
// takes image_tready on its load enables only, so the rest sees a registered ready.
module image_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         busy,

  output logic [1:0]   ibank_ce,
  output logic [15:0]  ibank_addr,
  input  logic [511:0] ibank_rdata,

  output logic [31:0]  image_tdata,
  output logic         image_tvalid,
  output logic         image_tlast,
  output logic         image_tuser,
  input  logic         image_tready
);

  localparam int DEPTH = 4;

  // read issue
  logic [12:0] read_pixel;
  logic        read_issue;
  logic        read_bank;
  logic [7:0]  read_address;
  logic [2:0]  pending;
  logic        pop;

  // Three cycles pass from issue to the first chance to leave the queue, so
  // four credits keep one read a cycle going without overflowing the queue.
  assign read_issue = busy & ~read_pixel[12] & (pending < 3'(DEPTH));
  assign read_bank = read_pixel[11];
  assign read_address = {read_pixel[10:6], read_pixel[5:3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pixel <= '0;
      pending <= '0;
      ibank_ce <= '0;
      ibank_addr <= '0;
    end else begin
      if (start) begin
        read_pixel <= '0;
      end else if (read_issue) begin
        read_pixel <= read_pixel + 13'd1;
      end
      pending <= pending + 3'(read_issue) - 3'(pop);
      ibank_ce[0] <= read_issue & ~read_bank;
      ibank_ce[1] <= read_issue & read_bank;
      ibank_addr[7:0] <= (read_issue & ~read_bank) ? read_address : 8'd0;
      ibank_addr[15:8] <= (read_issue & read_bank) ? read_address : 8'd0;
    end
  end

  // read tags, one cycle behind the SRAM inputs
  logic [2:0] issue_select;
  logic [2:0] return_select;
  logic       return_valid;
  logic       return_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_select <= '0;
      return_select <= '0;
      return_valid <= 1'b0;
      return_bank <= 1'b0;
    end else begin
      issue_select <= read_pixel[2:0];
      return_select <= issue_select;
      return_valid <= |ibank_ce;
      return_bank <= ibank_ce[1];
    end
  end

  // pixel queue, written straight from the read data
  logic [31:0] queue_data [DEPTH];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  queue_count;
  logic [31:0] return_pixel;

  assign return_pixel = return_bank ? ibank_rdata[256 + 32 * return_select +: 32]
                                    : ibank_rdata[32 * return_select +: 32];

  always_ff @(posedge clk) begin
    if (return_valid) begin
      queue_data[write_slot] <= return_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
      queue_count <= '0;
    end else begin
      if (return_valid) begin
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      queue_count <= queue_count + 3'(return_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && return_valid && !pop) begin
      assert (queue_count < 3'(DEPTH))
        else $error("image_out: pixel queue overflow");
    end
  end

  // pixel position of the beat leaving the queue
  logic [12:0] out_pixel;
  logic        skid_valid;
  logic [31:0] push_data;
  logic        push_last;
  logic        push_user;

  assign pop = (queue_count != 3'd0) & ~skid_valid;
  assign push_data = queue_data[read_slot];
  assign push_last = (out_pixel[5:0] == 6'd63);
  assign push_user = (out_pixel[11:0] == 12'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_pixel <= '0;
    end else if (start) begin
      out_pixel <= '0;
    end else if (pop) begin
      out_pixel <= out_pixel + 13'd1;
    end
  end

  // skid buffer at the pins
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        main_load;

  assign main_load = ~image_tvalid | image_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      image_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load) begin
        image_tvalid <= skid_valid | pop;
      end
      if (skid_valid) begin
        skid_valid <= ~image_tready;
      end else begin
        skid_valid <= pop & ~main_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      image_tdata <= '0;
      image_tlast <= 1'b0;
      image_tuser <= 1'b0;
    end else if (main_load && (skid_valid || pop)) begin
      image_tdata <= skid_valid ? skid_data : push_data;
      image_tlast <= skid_valid ? skid_last : push_last;
      image_tuser <= skid_valid ? skid_user : push_user;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !main_load) begin
      skid_data <= push_data;
      skid_last <= push_last;
      skid_user <= push_user;
    end
  end

  // busy until the last beat has left the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (out_pixel[12] && !image_tvalid && !skid_valid) begin
      busy <= 1'b0;
    end
  end

endmodule
