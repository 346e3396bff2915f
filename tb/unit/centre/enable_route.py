# Bus enable route delays

# Run by nextpnr --post-route. The data bus enable is registered in the
# tristate register of each data pad's I/O cell, so its one fabric route is
# the route into those registers.
enable_delays = []
pads_from_register = 0
pads_from_fabric = 0

for name, net in ctx.nets:
    for user in net.users:
        if user.port == "TSDATA0":
            enable_delays.append(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)))
        if str(user.cell.type) == "TRELLIS_IO" and str(user.port) == "IOLTO":
            pads_from_register += 1
        if str(user.cell.type) == "TRELLIS_IO" and str(user.port) == "T":
            pads_from_fabric += 1

if enable_delays:
    print("enable route to the tristate registers: %d sinks, %.2f to %.2f ns"
          % (len(enable_delays), min(enable_delays), max(enable_delays)))
else:
    print("enable route to the tristate registers: no sink found")
print("pad enables from the I/O cell: %d, from the fabric: %d" % (pads_from_register, pads_from_fabric))
