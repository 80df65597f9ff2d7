module itd_ahb (
  input  logic        hclk,
  input  logic        clk,
  input  logic        fab_rst,
  input  logic        core_rst,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,

  // core controls
  output logic        core_enable,
  output logic        core_inv_start,
  input  logic        core_inv_done,
  input  logic [2:0]  core_hit_inc,
  input  logic [2:0]  core_miss_inc
);

  typedef enum logic [2:0] {
    REG_NONE,
    REG_CTRL,
    REG_INVAL,
    REG_STATUS,
    REG_HITS,
    REG_MISSES
  } register_t;

  typedef enum logic [2:0] {
    PHASE_FIRST,
    PHASE_ERROR_START,
    PHASE_ERROR_END,
    PHASE_WAIT,
    PHASE_DATA
  } phase_t;

  register_t  address_register;
  register_t  data_register;
  logic       data_valid;
  logic       held_in_reset;
  logic       data_write;
  phase_t     phase;

  logic       enable;
  logic       inv_request;
  logic       snap_request;
  logic       inv_pending;
  logic       snap_done;
  logic [31:0] snap_hits;
  logic [31:0] snap_misses;
  logic       link_reset;
  logic       link_up;
  logic       core_in_reset;

  logic       core_backed;
  logic       link_down;
  logic       first_cycle;
  logic       refuse;
  logic       hits_read;
  logic       complete_now;

  // address decode
  always_comb begin
    case (haddr[11:2])
      10'h000: address_register = REG_CTRL;
      10'h001: address_register = REG_INVAL;
      10'h002: address_register = REG_STATUS;
      10'h004: address_register = REG_HITS;
      10'h005: address_register = REG_MISSES;
      default: address_register = REG_NONE;
    endcase
  end

  // address phase capture
  // fab_rst does not hold these flops, so an address phase that completes while the synchronized reset is still
  // asserted is kept and answered after the reset. An idle bus cycle during reset clears any older transfer.
  // A captured transfer that is still held at a second reset edge came before the reset, or from the flops'
  // power-up state, and is dropped. Otherwise a data_valid that powers up set holds hreadyout, and with it hready,
  // low for the whole reset. A transfer captured after hresetn rises meets one reset edge at most.
  always_ff @(posedge hclk) begin
    held_in_reset <= fab_rst && data_valid && !hready;
    if (fab_rst && held_in_reset) begin
      data_valid <= 1'b0;
    end else if (hready) begin
      data_valid <= hsel && htrans[1];
      data_write <= hwrite;
      data_register <= address_register;
    end
  end

  // data phase decode
  assign core_backed = (data_register == REG_INVAL && data_write) || (data_register == REG_HITS && !data_write);
  assign link_down = !link_up || link_reset || core_in_reset;
  assign first_cycle = data_valid && phase == PHASE_FIRST && !fab_rst;
  assign refuse = first_cycle && core_backed && link_down;
  assign hits_read = first_cycle && !refuse && data_register == REG_HITS && !data_write;
  assign complete_now = first_cycle && !refuse && !hits_read;

  // data phase sequence
  always_ff @(posedge hclk) begin
    if (fab_rst) begin
      phase <= PHASE_FIRST;
    end else begin
      case (phase)
        PHASE_FIRST: begin
          if (refuse) begin
            phase <= PHASE_ERROR_END;
          end else if (hits_read) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_ERROR_START: phase <= PHASE_ERROR_END;
        PHASE_ERROR_END: phase <= PHASE_FIRST;
        PHASE_WAIT: begin
          if (link_reset) begin
            phase <= PHASE_ERROR_START;
          end else if (snap_done) begin
            phase <= PHASE_DATA;
          end
        end
        PHASE_DATA: phase <= PHASE_FIRST;
        default: phase <= PHASE_FIRST;
      endcase
    end
  end

  assign snap_request = hits_read;

  // bus response
  always_comb begin
    hreadyout = 1'b1;
    hresp = 1'b0;
    // held high in reset as AHB-Lite requires, unless an address phase was captured during the reset
    if (fab_rst) begin
      hreadyout = !data_valid;
    end else begin
      case (phase)
        PHASE_FIRST: begin
          hreadyout = !data_valid || complete_now;
          hresp = refuse;
        end
        PHASE_ERROR_START: begin
          hreadyout = 1'b0;
          hresp = 1'b1;
        end
        PHASE_ERROR_END: hresp = 1'b1;
        PHASE_WAIT: hreadyout = 1'b0;
        default: hreadyout = 1'b1;
      endcase
    end
  end

  // read data
  always_comb begin
    hrdata = '0;
    case (data_register)
      REG_CTRL: hrdata[0] = enable;
      REG_INVAL: hrdata[0] = inv_pending;
      REG_STATUS: hrdata[2:0] = {link_up, core_in_reset, inv_pending};
      REG_HITS: hrdata = snap_hits;
      REG_MISSES: hrdata = snap_misses;
      default: hrdata = '0;
    endcase
  end

  // register writes
  always_ff @(posedge hclk) begin
    if (fab_rst) begin
      enable <= 1'b0;
    end else if (complete_now && data_write && data_register == REG_CTRL) begin
      enable <= hwdata[0];
    end
  end

  assign inv_request = complete_now && data_write && data_register == REG_INVAL && hwdata[0];

  itd_cdc cdc (
    .hclk           (hclk),
    .clk            (clk),
    .fab_rst        (fab_rst),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .enable         (enable),
    .inv_request    (inv_request),
    .snap_request   (snap_request),
    .inv_pending    (inv_pending),
    .snap_done      (snap_done),
    .snap_hits      (snap_hits),
    .snap_misses    (snap_misses),
    .link_reset     (link_reset),
    .link_up        (link_up),
    .core_in_reset  (core_in_reset),
    .core_enable    (core_enable),
    .core_inv_start (core_inv_start),
    .core_inv_done  (core_inv_done),
    .core_hit_inc   (core_hit_inc),
    .core_miss_inc  (core_miss_inc)
  );

endmodule
