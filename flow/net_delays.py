# nextpnr post-route script: the routed delay of every net to every sink.
import os

with open(os.environ["NET_DELAYS"], "w") as out:
    for name, net in ctx.nets:
        if net.driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            out.write(f"{net.driver.cell.name}\t{user.cell.name}\t{user.port}\t{delay:.3f}\n")
