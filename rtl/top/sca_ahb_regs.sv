// Iguana-SCA control registers
module sca_ahb_regs
  import sca_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             core_reset,
  input  logic             ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hresp,
  output logic             irq,
  output logic             accumulate,
  output logic             relu,
  output logic [7:0]       taps,
  output logic [PES_PER_TILE-1:0][7:0]  wstart,
  output logic [TILES-1:0][7:0]         astart,
  output logic [PES_PER_TILE-1:0][31:0] scale,
  output logic             start_request,
  input  logic             start_acknowledge,
  input  logic             done_request,
  output logic             done_acknowledge,
  input  logic [31:0]      core_layer_cycles,
  input  logic [31:0]      core_mac_count,
  input  logic [31:0]      core_step_count,
  input  logic             core_format_error,
  input  logic             core_overflow,
  input  logic             core_load_error
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] TAPS = 10'h002;
  localparam logic [9:0] LAYER_CYCLES = 10'h003;
  localparam logic [9:0] MAC_COUNT = 10'h004;
  localparam logic [9:0] STEP_COUNT = 10'h005;
  localparam logic [9:0] WSTART = 10'h010;
  localparam logic [9:0] ASTART = 10'h018;
  localparam logic [9:0] SCALE = 10'h020;

  typedef enum logic [1:0] {
    RESPONSE_OKAY,
    RESPONSE_WAIT,
    RESPONSE_ERROR_FIRST,
    RESPONSE_ERROR_SECOND
  } response_t;

  // registers
  logic        irq_en;
  logic        busy;
  logic        done;
  logic        aborted;
  logic        format_error;
  logic        settings_error;
  logic        overflow;
  logic        write_ignored;
  logic [31:0] layer_cycles;
  logic [31:0] mac_count;
  logic [31:0] step_count;
  logic        start_pending;

  // bus state
  response_t   response;
  logic        data_valid;
  logic        data_write;
  logic [9:0]  data_index;

  // crossings from the core side
  logic start_acknowledge_seen;
  logic done_request_seen;
  logic load_error_seen;

  sca_sync u_start_sync (
    .clk (clk),
    .d   (start_acknowledge),
    .q   (start_acknowledge_seen)
  );

  sca_sync u_done_sync (
    .clk (clk),
    .d   (done_request),
    .q   (done_request_seen)
  );

  sca_sync u_load_error_sync (
    .clk (clk),
    .d   (core_load_error),
    .q   (load_error_seen)
  );

  // address phase
  logic address_taken;
  logic size_ok;
  logic [9:0] address_index;

  assign address_taken = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok = ahb_hsize == 3'b010;
  assign address_index = ahb_haddr[11:2];

  // implemented channels of WSTART and SCALE
  logic data_channel;
  logic address_channel;

  assign data_channel = 32'(data_index[2:0]) < PES_PER_TILE;
  assign address_channel = 32'(address_index[2:0]) < PES_PER_TILE;

  // A START during a core reset is only known from the write data, so a CTRL
  // write in that state takes one wait state before its response.
  logic start_refused;
  logic write_now;

  assign start_refused = response == RESPONSE_WAIT && ahb_hwdata[0] && core_reset;
  assign write_now = data_valid && data_write && ((response == RESPONSE_OKAY && ahb_hreadyout) || (response == RESPONSE_WAIT && !start_refused));

  // next register values
  logic             accumulate_next;
  logic             relu_next;
  logic             irq_en_next;
  logic             busy_next;
  logic             done_next;
  logic             aborted_next;
  logic             format_error_next;
  logic             settings_error_next;
  logic             overflow_next;
  logic             write_ignored_next;
  logic [7:0]       taps_next;
  logic [PES_PER_TILE-1:0][7:0]  wstart_next;
  logic [TILES-1:0][7:0]         astart_next;
  logic [PES_PER_TILE-1:0][31:0] scale_next;
  logic [31:0]      layer_cycles_next;
  logic [31:0]      mac_count_next;
  logic [31:0]      step_count_next;
  logic             start_pending_next;
  logic             start_request_next;
  logic             done_event;

  assign done_event = done_request_seen && !done_acknowledge;

  always_comb begin
    accumulate_next = accumulate;
    relu_next = relu;
    irq_en_next = irq_en;
    busy_next = busy;
    done_next = done;
    aborted_next = aborted;
    format_error_next = format_error;
    settings_error_next = settings_error;
    overflow_next = overflow;
    write_ignored_next = write_ignored;
    taps_next = taps;
    wstart_next = wstart;
    astart_next = astart;
    scale_next = scale;
    layer_cycles_next = layer_cycles;
    mac_count_next = mac_count;
    step_count_next = step_count;
    start_pending_next = start_pending;
    start_request_next = start_request;

    // bus writes
    if (write_now) begin
      if (data_index == CTRL) begin
        irq_en_next = ahb_hwdata[3];
        if (busy) begin
          if (ahb_hwdata[0] || ahb_hwdata[1] != accumulate || ahb_hwdata[2] != relu) begin
            write_ignored_next = 1'b1;
          end
        end else begin
          accumulate_next = ahb_hwdata[1];
          relu_next = ahb_hwdata[2];
          if (ahb_hwdata[0]) begin
            if (taps == '0) begin
              settings_error_next = 1'b1;
            end else begin
              busy_next = 1'b1;
              done_next = 1'b0;
              aborted_next = 1'b0;
              format_error_next = 1'b0;
              overflow_next = 1'b0;
              start_pending_next = 1'b1;
            end
          end
        end
      end else if (data_index == STATUS) begin
        if (ahb_hwdata[1]) begin
          done_next = 1'b0;
        end
        if (ahb_hwdata[2]) begin
          aborted_next = 1'b0;
        end
        if (ahb_hwdata[3]) begin
          format_error_next = 1'b0;
        end
        if (ahb_hwdata[4]) begin
          settings_error_next = 1'b0;
        end
        if (ahb_hwdata[5]) begin
          overflow_next = 1'b0;
        end
        if (ahb_hwdata[7]) begin
          write_ignored_next = 1'b0;
        end
      end else if (data_index == TAPS || data_index[9:3] == ASTART[9:3] || (data_channel && (data_index[9:3] == WSTART[9:3] || data_index[9:3] == SCALE[9:3]))) begin
        if (busy) begin
          write_ignored_next = 1'b1;
        end else if (data_index == TAPS) begin
          taps_next = ahb_hwdata[7:0];
        end else if (data_index[9:3] == WSTART[9:3]) begin
          wstart_next[data_index[2:0]] = ahb_hwdata[7:0];
        end else if (data_index[9:3] == ASTART[9:3]) begin
          astart_next[data_index[2:0]] = ahb_hwdata[7:0];
        end else begin
          scale_next[data_index[2:0]] = ahb_hwdata;
        end
      end
    end

    // layer done, the set winning over a clear in the same cycle
    if (done_event && busy) begin
      busy_next = 1'b0;
      done_next = 1'b1;
      format_error_next = core_format_error;
      overflow_next = core_overflow;
      layer_cycles_next = core_layer_cycles;
      mac_count_next = core_mac_count;
      step_count_next = core_step_count;
    end

    // A core reset aborts the layer, unless its done request already arrived.
    if (core_reset) begin
      start_pending_next = 1'b0;
      start_request_next = 1'b0;
      if (busy_next) begin
        busy_next = 1'b0;
        aborted_next = 1'b1;
      end
    end

    // start handshake
    if (start_request && start_acknowledge_seen) begin
      start_request_next = 1'b0;
    end else if (start_pending && !start_request && !start_acknowledge_seen && !core_reset) begin
      start_request_next = 1'b1;
      start_pending_next = 1'b0;
    end
  end

  // register update
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate <= 1'b0;
      relu <= 1'b0;
      irq_en <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      format_error <= 1'b0;
      settings_error <= 1'b0;
      overflow <= 1'b0;
      write_ignored <= 1'b0;
      taps <= '0;
      wstart <= '0;
      astart <= '0;
      scale <= '0;
      layer_cycles <= '0;
      mac_count <= '0;
      step_count <= '0;
      start_pending <= 1'b0;
      start_request <= 1'b0;
      done_acknowledge <= 1'b0;
      irq <= 1'b0;
    end else begin
      accumulate <= accumulate_next;
      relu <= relu_next;
      irq_en <= irq_en_next;
      busy <= busy_next;
      done <= done_next;
      aborted <= aborted_next;
      format_error <= format_error_next;
      settings_error <= settings_error_next;
      overflow <= overflow_next;
      write_ignored <= write_ignored_next;
      taps <= taps_next;
      wstart <= wstart_next;
      astart <= astart_next;
      scale <= scale_next;
      layer_cycles <= layer_cycles_next;
      mac_count <= mac_count_next;
      step_count <= step_count_next;
      start_pending <= start_pending_next;
      start_request <= start_request_next;
      done_acknowledge <= done_request_seen;
      irq <= irq_en_next && (done_next || aborted_next || settings_error_next || write_ignored_next);
    end
  end

  // bus response
  always_ff @(posedge clk) begin
    if (rst) begin
      response <= RESPONSE_OKAY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_index <= '0;
    end else if (response == RESPONSE_WAIT) begin
      data_valid <= 1'b0;
      if (start_refused) begin
        response <= RESPONSE_ERROR_FIRST;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else begin
        response <= RESPONSE_OKAY;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end else if (response == RESPONSE_ERROR_FIRST) begin
      response <= RESPONSE_ERROR_SECOND;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else if (address_taken) begin
      data_write <= ahb_hwrite;
      data_index <= address_index;
      if (!size_ok) begin
        data_valid <= 1'b0;
        response <= RESPONSE_ERROR_FIRST;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (ahb_hwrite && address_index == CTRL && core_reset) begin
        data_valid <= 1'b1;
        response <= RESPONSE_WAIT;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b0;
      end else begin
        data_valid <= 1'b1;
        response <= RESPONSE_OKAY;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end else begin
      data_valid <= 1'b0;
      response <= RESPONSE_OKAY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // read data, taken from the next values so that a read right after a write sees it
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (address_index == CTRL) begin
      read_value = {28'd0, irq_en_next, relu_next, accumulate_next, 1'b0};
    end else if (address_index == STATUS) begin
      read_value = {23'd0, core_reset, write_ignored_next, load_error_seen, overflow_next, settings_error_next, format_error_next, aborted_next, done_next, busy_next};
    end else if (address_index == TAPS) begin
      read_value = {24'd0, taps_next};
    end else if (address_index == LAYER_CYCLES) begin
      read_value = layer_cycles_next;
    end else if (address_index == MAC_COUNT) begin
      read_value = mac_count_next;
    end else if (address_index == STEP_COUNT) begin
      read_value = step_count_next;
    end else if (address_index[9:3] == WSTART[9:3] && address_channel) begin
      read_value = {24'd0, wstart_next[address_index[2:0]]};
    end else if (address_index[9:3] == ASTART[9:3]) begin
      read_value = {24'd0, astart_next[address_index[2:0]]};
    end else if (address_index[9:3] == SCALE[9:3] && address_channel) begin
      read_value = scale_next[address_index[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hrdata <= '0;
    end else if (address_taken && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
