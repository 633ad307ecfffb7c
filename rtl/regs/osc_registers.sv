// Clock and reset region on the osc register bus, with the front-end SPI
// master and the front-end and PHY reset pins. Every access is answered in the
// cycle after its request. The settings, the command numbers and the pins
// follow power-on only, so an osc reset restarts the SPI master and the alarm
// synchronizers and leaves the front ends and the PHY alone. The RGMII receive
// delay search lives in the host port and is only shown and commanded here.
module osc_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        power_on_rst,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [19:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic [2:0]  reg_status,

  input  logic [4:0]  clock_good,
  input  logic [4:0]  domain_held,
  input  logic [7:0]  clock_count [5],

  output logic [8:0]  reset_request,
  input  logic [15:0] reset_count [9],

  output logic [3:0]  fe_reset_n,
  input  logic [3:0]  fe_alarm,
  input  logic        phy_released,
  output logic        phy_reset_n,
  input  logic        phy_interrupt_n,

  output logic        fe_spi_sck,
  output logic        fe_spi_mosi,
  input  logic        fe_spi_miso,
  output logic [3:0]  fe_spi_cs_n,

  output logic        rgmii_delay_command,
  output logic        rgmii_delay_restart,
  output logic [6:0]  rgmii_delay_tap,
  input  logic [31:0] rgmii_delay_state,
  input  logic [31:0] rgmii_delay_run
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_ADDRESS = 3'd4;
  localparam logic [2:0] STATUS_REFUSED = 3'd6;

  localparam logic [11:0] CLOCK_STATUS = 12'h000;
  localparam logic [11:0] RESET_REQUEST = 12'h020;
  localparam logic [11:0] FE_RESET = 12'h080;
  localparam logic [11:0] FE_ALARM = 12'h084;
  localparam logic [11:0] PHY_RESET = 12'h088;
  localparam logic [11:0] PHY_STATUS = 12'h08C;
  localparam logic [11:0] SPI_CONTROL = 12'h090;
  localparam logic [11:0] SPI_TRANSMIT = 12'h094;
  localparam logic [11:0] SPI_START = 12'h098;
  localparam logic [11:0] SPI_RECEIVE = 12'h09C;
  localparam logic [11:0] RGMII_DELAY = 12'h0A0;
  localparam logic [11:0] RGMII_DELAY_RUN = 12'h0A4;

  localparam int DOMAINS = 9;

  // Settings and command numbers, power-on only
  logic [3:0]  fe_reset_setting;
  logic        phy_reset_setting;
  logic [3:0]  spi_selects;
  logic [5:0]  spi_bit_count;
  logic [31:0] spi_transmit;
  logic [15:0] spi_number;
  logic [31:0] reset_last;

  // Alarms and the PHY interrupt
  logic [3:0] alarm_level;
  logic [3:0] alarm_previous;
  logic [3:0] alarm_risen;
  logic       interrupt_n_synced;

  synchronizer #(.WIDTH(4)) alarm_sync (
    .clk     (clk),
    .rst     (rst),
    .data_in (fe_alarm),
    .data_out(alarm_level)
  );

  synchronizer interrupt_sync (
    .clk     (clk),
    .rst     (rst),
    .data_in (phy_interrupt_n),
    .data_out(interrupt_n_synced)
  );

  // SPI master
  logic        spi_start;
  logic        spi_busy;
  logic [31:0] spi_receive;

  spi_master spi (
    .clk      (clk),
    .rst      (rst),
    .start    (spi_start),
    .selects  (spi_selects),
    .bit_count(spi_bit_count),
    .transmit (spi_transmit),
    .busy     (spi_busy),
    .receive  (spi_receive),
    .spi_sck  (fe_spi_sck),
    .spi_mosi (fe_spi_mosi),
    .spi_miso (fe_spi_miso),
    .spi_cs_n (fe_spi_cs_n)
  );

  // Decode
  logic [11:0] offset;
  logic        in_region;
  logic        writing;
  logic [31:0] read_value;
  logic [2:0]  status;
  logic [3:0]  request_code;
  logic [15:0] request_count;
  logic        request_acts;
  logic        spi_acts;
  logic        delay_acts;
  logic        write_setting;

  assign offset = reg_address[11:0];
  assign in_region = reg_address[19:12] == 8'h30;
  assign writing = reg_write;
  assign request_code = reg_write_data[3:0];
  assign request_count = reg_write_data[31:16];

  always_comb begin
    read_value = '0;
    status = STATUS_OK;
    request_acts = 1'b0;
    spi_acts = 1'b0;
    delay_acts = 1'b0;
    write_setting = 1'b0;

    if (!in_region || offset[1:0] != 2'b00) begin
      status = STATUS_ADDRESS;
    end else if (offset >= 12'h004 && offset <= 12'h014) begin
      if (writing) status = STATUS_ADDRESS;
      else read_value = 32'(clock_count[3'((offset - 12'h004) >> 2)]);
    end else if (offset >= 12'h040 && offset <= 12'h060) begin
      if (writing) status = STATUS_ADDRESS;
      else read_value = 32'(reset_count[4'((offset - 12'h040) >> 2)]);
    end else begin
      case (offset)
        CLOCK_STATUS: begin
          if (writing) status = STATUS_ADDRESS;
          else read_value = {19'd0, domain_held, 3'd0, clock_good};
        end
        RESET_REQUEST: begin
          if (!writing) begin
            read_value = reset_last;
          end else if (request_code >= 4'(DOMAINS)) begin
            status = STATUS_REFUSED;
          end else if (request_count == reset_count[request_code]) begin
            request_acts = 1'b1;
          end else if (request_count != reset_count[request_code] - 1'b1) begin
            status = STATUS_REFUSED;
          end
        end
        FE_RESET: begin
          read_value = 32'(fe_reset_setting);
          write_setting = writing;
        end
        FE_ALARM: begin
          read_value = {20'd0, alarm_risen, 4'd0, alarm_level};
          write_setting = writing;
        end
        PHY_RESET: begin
          read_value = 32'(phy_reset_setting);
          write_setting = writing;
        end
        PHY_STATUS: begin
          if (writing) status = STATUS_ADDRESS;
          else read_value = 32'(interrupt_n_synced);
        end
        SPI_CONTROL: begin
          read_value = {spi_busy, 17'd0, spi_bit_count, 4'd0, spi_selects};
          write_setting = writing;
        end
        SPI_TRANSMIT: begin
          read_value = spi_transmit;
          write_setting = writing;
        end
        SPI_START: begin
          if (!writing) begin
            read_value = 32'(spi_number);
          end else if (reg_write_data[15:0] == spi_number + 1'b1 && !spi_busy) begin
            spi_acts = 1'b1;
          end else if (reg_write_data[15:0] != spi_number) begin
            status = STATUS_REFUSED;
          end
        end
        SPI_RECEIVE: begin
          if (writing) status = STATUS_ADDRESS;
          else read_value = spi_receive;
        end
        RGMII_DELAY: begin
          read_value = rgmii_delay_state;
          delay_acts = writing;
        end
        RGMII_DELAY_RUN: begin
          if (writing) status = STATUS_ADDRESS;
          else read_value = rgmii_delay_run;
        end
        default: status = STATUS_ADDRESS;
      endcase
    end

    if (writing) read_value = '0;
  end

  // Response, one cycle after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_read_data <= '0;
      reg_status <= STATUS_OK;
      spi_start <= 1'b0;
      reset_request <= '0;
      rgmii_delay_command <= 1'b0;
    end else begin
      reg_done <= reg_request;
      spi_start <= reg_request && spi_acts;
      rgmii_delay_command <= reg_request && delay_acts;
      reset_request <= (reg_request && request_acts) ? 9'(1 << request_code) : '0;
      if (reg_request) begin
        reg_read_data <= read_value;
        reg_status <= status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request && delay_acts) begin
      rgmii_delay_restart <= reg_write_data[8];
      rgmii_delay_tap <= reg_write_data[6:0];
    end
  end

  // Alarm edges, cleared by writing 1
  always_ff @(posedge clk) begin
    if (rst) begin
      alarm_previous <= '0;
      alarm_risen <= '0;
    end else begin
      alarm_previous <= alarm_level;
      alarm_risen <= alarm_risen & ~((reg_request && write_setting && offset == FE_ALARM) ? reg_write_data[11:8] : 4'd0)
                   | (alarm_level & ~alarm_previous);
    end
  end

  // Settings
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      fe_reset_setting <= '0;
      phy_reset_setting <= 1'b0;
      spi_selects <= '0;
      spi_bit_count <= '0;
      spi_transmit <= '0;
      spi_number <= '0;
      reset_last <= '0;
    end else if (!rst && reg_request) begin
      if (write_setting) begin
        case (offset)
          FE_RESET: fe_reset_setting <= reg_write_data[3:0];
          PHY_RESET: phy_reset_setting <= reg_write_data[0];
          SPI_CONTROL: begin
            spi_selects <= reg_write_data[3:0];
            spi_bit_count <= reg_write_data[13:8];
          end
          SPI_TRANSMIT: spi_transmit <= reg_write_data;
          default: ;
        endcase
      end
      if (spi_acts) spi_number <= reg_write_data[15:0];
      if (request_acts) reset_last <= {request_count, 12'd0, request_code};
    end
  end

  // Reset pins keep their values through an osc reset
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      fe_reset_n <= '0;
      phy_reset_n <= 1'b0;
    end else begin
      fe_reset_n <= ~fe_reset_setting;
      phy_reset_n <= phy_released && !phy_reset_setting;
    end
  end

endmodule
