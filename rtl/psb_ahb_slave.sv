// AHB-Lite slave on hclk. A legal transfer is handed to the core clock over a
// four-phase request/acknowledge pair and the data phase is stretched until the
// acknowledge comes back. Illegal transfers, and transfers while the core is seen
// in reset, get the two-cycle ERROR here without reaching the core. A reset drops
// only the request; its address, direction and data stay until the next
// transfer loads them, since the core can still capture them for a few cycles.
module psb_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_rst_pin_n,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        xreq,
  input  logic        xack,
  output logic [13:2] xaddr,
  output logic        xwrite,
  output logic [31:0] xwdata,
  input  logic [31:0] xrdata,
  input  logic        xerror
);

  localparam int GLOBAL_WORDS = 10;

  // The response waits this many cycles after the acknowledge is taken. A core
  // reset that could have changed xrdata before it was taken is then seen through
  // the reset synchronizer, provided the rst_n pin reaches it within one period.
  localparam int CHECK_CYCLES = 3;

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT_ACK,
    CHECK
  } state_t;

  state_t state;

  // synchronizers
  logic ack_sync;
  logic core_running;

  psb_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (xack),
    .q     (ack_sync)
  );

  psb_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_rst_pin_n),
    .q     (core_running)
  );

  // Both synchronizers read 0 for two edges after our own reset, which could hide
  // a stale acknowledge. Nothing is judged from them until they have refilled.
  logic [1:0] fill;
  logic       settled;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= {fill[0], 1'b1};
    end
  end

  assign settled = fill[1];

  logic core_down;
  logic crossing_free;

  assign core_down = settled & ~core_running;
  assign crossing_free = settled & ~ack_sync;

  // address phase
  logic start;
  logic mapped;
  logic legal;

  assign start = hsel & hready & (htrans inside {2'b10, 2'b11});
  assign mapped = haddr[13] | (haddr[12:2] < 11'(GLOBAL_WORDS));
  assign legal = (hsize == 3'd2) & (haddr[1:0] == 2'b00) & mapped;

  // A master may start as soon as hresetn rises, two edges before our own reset
  // releases. Such an address phase is kept and served once the reset is over.
  // Masters drive IDLE while hresetn is low, and none is taken at the first edge
  // of a reset, while fill is still full.
  logic        captured;
  logic        captured_last;
  logic        captured_legal;
  logic [13:2] captured_addr;
  logic        captured_write;
  logic        take_early;

  assign take_early = start & (fill == 2'b00);

  // transfer control
  logic       core_error;
  logic [1:0] check_count;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      hresp <= 1'b0;
      hrdata <= '0;
      xreq <= 1'b0;
      core_error <= 1'b0;
      check_count <= '0;

      // A kept address phase moves through a two-stage shift, so it lasts one
      // more edge of reset, which covers both release edges, and is dropped if
      // the reset goes on. The shift and hreadyout follow only the bus, fill and
      // the stage before, never their own old values, so they are known two
      // edges into a reset even from an unknown start. The phase waits in its
      // own register and reaches the payload only after the release.
      captured <= take_early;
      captured_last <= captured;
      hreadyout <= ~(take_early | captured);
      if (take_early) begin
        captured_legal <= legal;
        captured_addr <= haddr[13:2];
        captured_write <= hwrite;
      end else if (!captured) begin
        captured_legal <= 1'b0;
      end
    end else begin
      case (state)
        // An ERROR response leaves its second cycle to IDLE, where hreadyout
        // is low only then or for a kept address phase.
        IDLE: begin
          if (captured || captured_last) begin
            captured <= 1'b0;
            captured_last <= 1'b0;
            if (captured_legal) begin
              xaddr <= captured_addr;
              xwrite <= captured_write;
              state <= DATA;
            end else begin
              hresp <= 1'b1;
            end
          end else if (!hreadyout) begin
            hreadyout <= 1'b1;
          end else begin
            hresp <= 1'b0;
            if (start) begin
              hreadyout <= 1'b0;
              if (!legal || core_down) begin
                hresp <= 1'b1;
              end else begin
                xaddr <= haddr[13:2];
                xwrite <= hwrite;
                state <= DATA;
              end
            end
          end
        end

        // The master holds hwdata through wait states, so reloading it here is harmless.
        DATA: begin
          if (xwrite) begin
            xwdata <= hwdata;
          end
          if (core_down) begin
            hresp <= 1'b1;
            state <= IDLE;
          end else if (crossing_free) begin
            xreq <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (core_down) begin
            xreq <= 1'b0;
            hresp <= 1'b1;
            state <= IDLE;
          end else if (ack_sync) begin
            xreq <= 1'b0;
            hrdata <= xrdata;
            core_error <= xerror;
            check_count <= '0;
            state <= CHECK;
          end
        end

        CHECK: begin
          check_count <= check_count + 2'd1;
          if (core_down) begin
            hresp <= 1'b1;
            state <= IDLE;
          end else if (check_count == 2'(CHECK_CYCLES - 1)) begin
            if (core_error) begin
              hresp <= 1'b1;
            end else begin
              hreadyout <= 1'b1;
            end
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The crossing into clk is bounded by one clk period, which holds only if
  // the payload is launched with or before the request and stays while the
  // request is up.
  request_payload_held: assert property (
    @(posedge hclk) disable iff (!rst_n) xreq && $past(xreq) |-> $stable({xaddr, xwrite, xwdata})
  );

endmodule
