# Pre-pack hook: a DCC on every clock whose loads are only flop, distributed-RAM and I/O-register clocks
# nextpnr 0.11.1 takes a block-RAM or PLL clock pin for fabric, so a global with such loads can only use
# globals 0 to 7, and it routes the packer's globals in reverse order of promotion. With the small clocks
# buffered here, they are routed after the packer's globals and every global finds a place.
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_DPR16X4", "WCK")}
IO_REGISTERS = ("IDDR", "ODDR", "IFS1P3", "OFS1P3", "OSHX", "ISHX", "TSHX")

def is_clock_pin(user):
    kind, port = str(user.cell.type), str(user.port)
    return (kind, port) in CLOCK_PINS or (kind.startswith(IO_REGISTERS) and port in ("SCLK", "CLK"))

def is_fabric_clock_pin(user):
    kind, port = str(user.cell.type), str(user.port)
    return (kind, port) in (("DP16KD", "CLKA"), ("DP16KD", "CLKB"), ("EHXPLLL", "CLKI"))

chosen = []
for name, net in ctx.nets:
    users = []
    for user in net.users:
        users.append(user)
    clocked = [user for user in users if is_clock_pin(user)]
    if len(clocked) < 5 or any(is_fabric_clock_pin(user) for user in users):
        continue
    if net.driver.cell is not None and str(net.driver.cell.type) == "DCCA":
        continue
    chosen.append((str(name), [(str(user.cell.name), str(user.port)) for user in clocked]))

for name, pins in chosen:
    buffer = ctx.createCell("$early$" + name, "DCCA")
    buffer.addInput("CLKI")
    buffer.addInput("CE")
    buffer.addOutput("CLKO")
    output = ctx.createNet("$earlynet$" + name)
    for cell, port in pins:
        ctx.disconnectPort(cell, port)
        ctx.connectPort(output.name, cell, port)
    ctx.connectPort(name, buffer.name, "CLKI")
    ctx.connectPort(output.name, buffer.name, "CLKO")
    print("dcc_early: %s gets %s for %d clock pins" % (name, buffer.name, len(pins)))
