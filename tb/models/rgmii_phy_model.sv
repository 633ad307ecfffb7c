`timescale 1ns / 1ps
// RGMII PHY at 1000 Mb/s with clause 22 management: sends frames into the receive pins with centred
// timing, and records the frames taken from the transmit side with their FCS and gap checked
module rgmii_phy_model #(
  parameter int MAX_BYTES = 2048,
  parameter real RX_HALF_NS = 4.0,
  parameter logic [4:0] PHY_ADDRESS = 5'd1
) (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  wire        rgmii_txc,
  input  wire        rgmii_tx_ctl,
  input  wire  [3:0] rgmii_txd,
  input  wire        check_enable,
  input  wire        phy_mdc,
  inout  wire        phy_mdio
);

  typedef logic [7:0] frame_t [];

  // The PHY's internal TX delay centres the edge-aligned data
  localparam real TX_DELAY_NS = 2.0;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int MINIMUM_GAP = 12;

  logic [7:0] frame [MAX_BYTES];
  int         frame_length;
  bit         frame_good;
  int         frames;
  int         fcs_errors;
  int         framing_errors;
  int         unknown_samples;
  event       frame_done;

  // Gaps between sent frames in byte times, and the recorded frames when a testbench sets keep_frames
  bit         keep_frames = 1'b0;
  int         last_gap = -1;
  int         gap_errors = 0;
  frame_t     sent_frames [$];

  // Both directions go into the pcap named by +pcap, when there is one
  pcap_writer #(.PLUSARG("pcap")) u_pcap ();

  // Receive skew at the pins. RXD and RX_CTL leave rx_skew_ns later than a centred PHY drives them,
  // or RXC leaves that much later for a negative skew. +rgmii_rx_skew_ps sets it at time 0, and a
  // testbench may change it while the line is idle.
  real  rx_skew_ns = 0.0;
  logic rx_clock = 1'b0;

  initial begin
    int skew_ps;
    if ($value$plusargs("rgmii_rx_skew_ps=%d", skew_ps)) rx_skew_ns = skew_ps / 1000.0;
  end

  task automatic arrive_clock(input logic value, input real delay);
    #(delay);
    rgmii_rxc = value;
  endtask

  task automatic arrive_data(input logic [4:0] value, input real delay);
    #(delay);
    {rgmii_rx_ctl, rgmii_rxd} = value;
  endtask

  // Each skewed change travels in a process of its own, as in the DELAYF model
  task automatic put_nibble(input logic [3:0] nibble, input logic control);
    if (rx_skew_ns > 0.0) fork arrive_data({control, nibble}, rx_skew_ns); join_none
    else {rgmii_rx_ctl, rgmii_rxd} = {control, nibble};
  endtask

  initial begin
    rgmii_rxc = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
    frames = 0;
    fcs_errors = 0;
    framing_errors = 0;
    unknown_samples = 0;
    forever begin
      #(RX_HALF_NS);
      rx_clock = !rx_clock;
      if (rx_skew_ns < 0.0) fork arrive_clock(rx_clock, -rx_skew_ns); join_none
      else rgmii_rxc = rx_clock;
    end
  end

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++) next = (next[0] ^ data[i]) ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  // Receive side, toward the DUT
  // Each nibble is driven a quarter period ahead of the edge that samples it, as a PHY with its RX
  // delay on does. The FCS is appended unless add_fcs is clear, and fcs_flip spoils it.
  int rx_gap_bytes = MINIMUM_GAP;
  int rx_preamble_bytes = 7;

  // Time of the RXC edge that takes the first nibble of the latest SFD, and the frames sent
  realtime sfd_at = -1.0;
  bit      sfd_next;
  int      frames_sent;

  task automatic drive_byte(input logic [7:0] value, input logic valid, input logic error);
    @(negedge rx_clock);
    #(RX_HALF_NS / 2.0);
    put_nibble(value[3:0], valid);
    @(posedge rx_clock);
    if (sfd_next) sfd_at = $realtime;
    sfd_next = 1'b0;
    #(RX_HALF_NS / 2.0);
    put_nibble(value[7:4], valid ^ error);
  endtask

  task automatic send_frame(input frame_t data, input bit add_fcs = 1'b1, input logic [31:0] fcs_flip = '0,
                            input int error_at = -1);
    logic [31:0] crc = '1;
    logic [31:0] fcs;
    frame_t recorded;
    foreach (data[i]) crc = crc_byte(crc, data[i]);
    fcs = ~crc ^ fcs_flip;
    recorded = new[data.size() + (add_fcs ? 4 : 0)];
    foreach (data[i]) recorded[i] = data[i];
    if (add_fcs) for (int i = 0; i < 4; i++) recorded[data.size() + i] = fcs[8 * i +: 8];
    u_pcap.write_frame(recorded, recorded.size());

    frames_sent++;
    for (int i = 0; i < rx_preamble_bytes; i++) drive_byte(8'h55, 1'b1, 1'b0);
    sfd_next = 1'b1;
    drive_byte(8'hD5, 1'b1, 1'b0);
    foreach (data[i]) drive_byte(data[i], 1'b1, i == error_at);
    if (add_fcs) for (int i = 0; i < 4; i++) drive_byte(fcs[8 * i +: 8], 1'b1, 1'b0);
    for (int i = 0; i < rx_gap_bytes; i++) drive_byte(8'h00, 1'b0, 1'b0);
  endtask

  // Transmit side, from the DUT
  logic [3:0] low_nibble;
  logic       enable_rise;
  logic       in_frame;
  logic [7:0] bytes [MAX_BYTES];
  int         count;
  int         idle_bytes;

  initial begin
    in_frame = 1'b0;
    idle_bytes = 0;
  end

  always @(posedge rgmii_txc) begin
    #(TX_DELAY_NS);
    if (check_enable && $isunknown({rgmii_tx_ctl, rgmii_txd})) unknown_samples++;
    low_nibble = rgmii_txd;
    enable_rise = rgmii_tx_ctl === 1'b1;
  end

  always @(negedge rgmii_txc) begin
    logic [7:0] value;
    #(TX_DELAY_NS);
    if (check_enable && $isunknown({rgmii_tx_ctl, rgmii_txd})) unknown_samples++;
    value = {rgmii_txd, low_nibble};
    if (enable_rise && rgmii_tx_ctl !== 1'b1) framing_errors++;
    if (enable_rise) begin
      if (!in_frame) begin
        count = 0;
        if (frames > 0) begin
          last_gap = idle_bytes;
          if (idle_bytes < MINIMUM_GAP) gap_errors++;
        end
      end
      in_frame = 1'b1;
      if (count < MAX_BYTES) bytes[count] = value;
      count++;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        idle_bytes = 0;
        finish_frame();
      end
      idle_bytes++;
    end
  end

  // +spoil_frame_count leaves the frames from the monitor uncounted
  bit spoil_frame_count = $test$plusargs("spoil_frame_count");

  // Preamble and SFD are stripped, the rest must leave the CRC at its residue
  task automatic finish_frame();
    int start = 0;
    logic [31:0] crc = '1;
    while (start < count && start < 7 && bytes[start] == 8'h55) start++;
    if (start != 7 || count > MAX_BYTES || bytes[7] != 8'hD5 || count < 8 + 64) begin
      framing_errors++;
      return;
    end
    frame_length = count - 8;
    for (int i = 0; i < frame_length; i++) begin
      frame[i] = bytes[8 + i];
      crc = crc_byte(crc, frame[i]);
    end
    frame_good = crc == CRC_RESIDUE;
    if (!frame_good) fcs_errors++;
    if (!spoil_frame_count) frames++;
    begin
      frame_t copy = new[frame_length];
      for (int i = 0; i < frame_length; i++) copy[i] = frame[i];
      u_pcap.write_frame(copy, frame_length);
      if (keep_frames) sent_frames.push_back(copy);
    end
    -> frame_done;
  endtask

  // Management, clause 22 registers of one PHY address
  logic [15:0] registers [32];
  int          mdio_reads;
  int          mdio_writes;
  int          mdio_errors;
  realtime     mdc_last_rise;
  realtime     mdc_shortest;
  logic        mdio_drive;
  logic        mdio_value;

  assign phy_mdio = mdio_drive ? mdio_value : 1'bz;

  initial begin
    foreach (registers[i]) registers[i] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h796D;
    registers[2] = 16'h0022;
    registers[3] = 16'h1622;
    mdio_reads = 0;
    mdio_writes = 0;
    mdio_errors = 0;
    mdc_last_rise = 0;
    mdc_shortest = 1.0e9;
    mdio_drive = 1'b0;
    mdio_value = 1'b1;
  end

  // Bits are counted from the start delimiter (32) to the last data bit (63)
  int          ones;
  int          position = -1;
  logic [31:0] command;

  task automatic drive_later(input logic drive, input logic value);
    fork
      begin
        #100;
        mdio_drive = drive;
        mdio_value = value;
      end
    join_none
  endtask

  always @(posedge phy_mdc) begin
    logic sample;
    sample = phy_mdio !== 1'b0;
    if (mdc_last_rise > 0 && $realtime - mdc_last_rise < mdc_shortest) mdc_shortest = $realtime - mdc_last_rise;
    mdc_last_rise = $realtime;

    if (position < 0) begin
      if (sample) ones++;
      else begin
        if (ones >= 32) begin
          position = 33;
          command = '0;
        end else if (ones > 0) mdio_errors++;
        ones = 0;
      end
    end else begin
      command[63 - position] = sample;
      if (position == 33 && !sample) begin
        mdio_errors++;
        position = -1;
      end else if (command[29:28] == 2'b10 && command[27:23] == PHY_ADDRESS && position >= 46 && position < 63) begin
        // Read: turnaround low, then the register from bit 15 down
        drive_later(1'b1, position == 46 ? 1'b0 : registers[command[22:18]][62 - position]);
        position++;
      end else if (position == 63) begin
        if (command[29:28] == 2'b01) begin
          if (command[17:16] != 2'b10) mdio_errors++;
          else if (command[27:23] == PHY_ADDRESS) begin
            registers[command[22:18]] = command[15:0];
            mdio_writes++;
          end
        end else if (command[29:28] == 2'b10) begin
          if (command[27:23] == PHY_ADDRESS) mdio_reads++;
        end else mdio_errors++;
        drive_later(1'b0, 1'b1);
        position = -1;
      end else begin
        position++;
      end
    end
  end

endmodule
