module apb_bridge (
  input          clk,
  input          rst,
  input          psel,
  input          penable,
  input          pwrite,
  input  [13:0]  paddr,
  input  [31:0]  pwdata,
  output [31:0]  prdata,
  output         pready,
  output         pslverr,
  input          dac_rst_flag,
  input          adc_rst_flag,
  output         dac_req,
  output [13:0]  dac_addr,
  output         dac_write,
  output [255:0] dac_wdata,
  input          dac_ack,
  input  [31:0]  dac_rdata,
  input          dac_err,
  output         adc_req,
  output [13:0]  adc_addr,
  output         adc_write,
  output [31:0]  adc_wdata,
  input          adc_ack,
  input  [31:0]  adc_rdata,
  input          adc_err
);

  localparam [31:0] BLOCK_ID = 32'h56415747;

  localparam IDLE    = 3'd0;
  localparam QUEUE   = 3'd1;
  localparam LAUNCH  = 3'd2;
  localparam REQUEST = 3'd3;
  localparam SETTLE  = 3'd4;

  reg          psel_q;
  reg          penable_q;
  reg          taken_q;
  reg          pwrite_q;
  reg  [13:2]  paddr_q;
  reg  [31:0]  pwdata_q;

  reg  [2:0]   state;
  reg          target_adc;
  reg          settle_count;
  reg  [223:0] staging;

  reg          pready_q;
  reg          pslverr_q;
  reg  [31:0]  prdata_q;

  reg          dac_req_q;
  reg  [13:0]  dac_addr_q;
  reg          dac_write_q;
  reg  [255:0] dac_wdata_q;
  reg          adc_req_q;
  reg  [13:0]  adc_addr_q;
  reg          adc_write_q;
  reg  [31:0]  adc_wdata_q;

  wire dac_ack_sync;
  wire adc_ack_sync;
  wire dac_in_reset;
  wire adc_in_reset;

  // port registers, never reset, so that an access phase held across a reset
  // is known as the same transfer after it
  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
    psel_q <= psel;
    penable_q <= penable;
    pwrite_q <= pwrite;
    paddr_q <= paddr[13:2];
    pwdata_q <= pwdata;
  end

  sync_2ff #(
    .WIDTH(4)
  ) u_sync (
    .clk(clk),
    .d  ({dac_ack, adc_ack, dac_rst_flag, adc_rst_flag}),
    .q  ({dac_ack_sync, adc_ack_sync, dac_in_reset, adc_in_reset})
  );

  // address decode
  wire seg_hit    = (paddr_q[13] == 1'b0);
  wire plan_hit   = (paddr_q[13:11] == 3'b100);
  wire seq_hit    = (paddr_q[13:8] == 6'b101000);
  wire cap_hit    = (paddr_q[13:10] == 4'b1011) | (paddr_q[13:10] == 4'b1100);
  wire apb_hit    = (paddr_q[13:6] == 8'b11100000);
  wire dacreg_hit = (paddr_q[13:6] == 8'b11100001);
  wire adcreg_hit = (paddr_q[13:7] == 7'b1110001);

  wire id_hit     = apb_hit & (paddr_q[5:2] == 4'd0);
  wire status_hit = apb_hit & (paddr_q[5:2] == 4'd1);

  wire dac_hit = seg_hit | plan_hit | seq_hit | dacreg_hit;
  wire adc_hit = cap_hit | adcreg_hit;

  // wide words: lanes below the top one go to staging
  wire seg_top    = seg_hit & (paddr_q[3:2] == 2'd3);
  wire plan_top   = plan_hit & (paddr_q[4:2] == 3'd7);
  wire wide_top   = seg_top | plan_top;
  wire stage_hit  = pwrite_q & ((seg_hit & ~seg_top) | (plan_hit & ~plan_top));
  wire [2:0] stage_lane = plan_hit ? paddr_q[4:2] : {1'b0, paddr_q[3:2]};

  wire [255:0] wide_wdata = {
    pwdata_q,
    staging[223:128],
    seg_top ? pwdata_q : staging[127:96],
    staging[95:32],
    wide_top ? staging[31:0] : pwdata_q
  };

  // outcome of an access that ends without crossing
  wire local_error = ~(dac_hit | adc_hit | apb_hit)
                   | (apb_hit & (pwrite_q | ~(id_hit | status_hit)))
                   | (cap_hit & pwrite_q)
                   | (dac_hit & dac_in_reset)
                   | (adc_hit & adc_in_reset);
  wire local_end = local_error | apb_hit | stage_hit;

  wire [31:0] local_rdata = id_hit ? BLOCK_ID : {30'd0, adc_in_reset, dac_in_reset};

  // channel of the access in progress
  wire target_reset = target_adc ? adc_in_reset : dac_in_reset;
  wire target_ack   = target_adc ? adc_ack_sync : dac_ack_sync;
  wire target_idle  = target_adc ? (~adc_req_q & ~adc_ack_sync) : (~dac_req_q & ~dac_ack_sync);
  wire [31:0] target_rdata = target_adc ? adc_rdata : dac_rdata;
  wire        target_err   = target_adc ? adc_err : dac_err;

  // An access phase whose setup phase fell in reset is still taken once.
  // taken_q is not reset: it is set only out of reset and cleared when the
  // access phase ends, so a transfer taken before a reset is not taken again.
  wire start = (state == IDLE) & psel_q & (~penable_q | ~taken_q);

  // a transfer taken before the reset and still held in the first cycle after
  // it ends with an error and is not performed again
  wire cut = (state == IDLE) & rst_q & psel_q & penable_q & taken_q;

  always @(posedge clk) begin
    if (start && !rst)
      taken_q <= 1'b1;
    else if (!psel_q || !penable_q)
      taken_q <= 1'b0;
  end

  wire load  = (state == QUEUE) & ~target_reset & target_idle;

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      target_adc <= 1'b0;
      settle_count <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      dac_req_q <= 1'b0;
      adc_req_q <= 1'b0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;

      case (state)
        IDLE: begin
          if (cut) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (start) begin
            target_adc <= adc_hit;
            if (local_end) begin
              pready_q <= 1'b1;
              pslverr_q <= local_error;
              if (!pwrite_q && !local_error)
                prdata_q <= local_rdata;
            end else begin
              state <= QUEUE;
            end
          end
        end

        // wait until the last acknowledge has fallen
        QUEUE: begin
          if (target_reset) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= IDLE;
          end else if (target_idle) begin
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          if (target_adc)
            adc_req_q <= 1'b1;
          else
            dac_req_q <= 1'b1;
          state <= REQUEST;
        end

        REQUEST: begin
          if (target_reset) begin
            dac_req_q <= 1'b0;
            adc_req_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= IDLE;
          end else if (target_ack) begin
            settle_count <= 1'b0;
            state <= SETTLE;
          end
        end

        // two more cycles, so a reset that removed the acknowledge is seen
        default: begin
          settle_count <= 1'b1;
          if (settle_count) begin
            dac_req_q <= 1'b0;
            adc_req_q <= 1'b0;
            pready_q <= 1'b1;
            state <= IDLE;
            if (target_reset) begin
              pslverr_q <= 1'b1;
            end else begin
              pslverr_q <= target_err;
              if (!pwrite_q && !target_err)
                prdata_q <= target_rdata;
            end
          end
        end
      endcase
    end
  end

  // staging lanes
  integer lane;

  always @(posedge clk) begin
    if (rst) begin
      staging <= 224'd0;
    end else if (start && stage_hit && !dac_in_reset) begin
      for (lane = 0; lane < 7; lane = lane + 1) begin
        if (stage_lane == lane[2:0])
          staging[32*lane +: 32] <= pwdata_q;
      end
    end
  end

  // held request data, never reset
  always @(posedge clk) begin
    if (load && !target_adc) begin
      dac_addr_q <= {paddr_q, 2'b00};
      dac_write_q <= pwrite_q;
      dac_wdata_q <= wide_wdata;
    end
  end

  always @(posedge clk) begin
    if (load && target_adc) begin
      adc_addr_q <= {paddr_q, 2'b00};
      adc_write_q <= pwrite_q;
      adc_wdata_q <= pwdata_q;
    end
  end

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;

  assign dac_req = dac_req_q;
  assign dac_addr = dac_addr_q;
  assign dac_write = dac_write_q;
  assign dac_wdata = dac_wdata_q;
  assign adc_req = adc_req_q;
  assign adc_addr = adc_addr_q;
  assign adc_write = adc_write_q;
  assign adc_wdata = adc_wdata_q;

endmodule
