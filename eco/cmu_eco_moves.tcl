# Cells that the top's 1.15 GHz ECO moves, each with its reason
#
# IR drop at the 1.15 GHz power (eco-top-01's sign-off run, ir check, VSS):
# the worst drop of the top, 14.5 mV (2.07% against the top's 2.0%), lay on
# one VSS rail of the repeater island between the northern tiles, at
# y = 259.74 um, which eight BUFx12f and BUFx16f clock and repeater cells
# share. The rail is fed from the island's west end (0.88% there) and the
# drop climbs along it to its east end, where the clock repeaters wire10887
# (BUFx16f) and wire10901 (BUFx12f) stand. The island's other VSS rails
# read 0.37% to 0.50%, except the one at y = 254.34 um (1.49%), and the
# rows between y = 257.85 and 258.66 um hold only decap cells. So the two
# repeaters move to the west end of two of those rows, each on rails of
# its own. Their nets (clknet_5_12_0_clk_regs, net10886 and the one that
# wire10901 drives) keep their topology; only their wires change by a few
# microns. Each entry: instance, its master and its lower left corner in
# um in the frozen database, and the x and y in um that the legalizer
# starts from. The stage stops where the frozen database holds the
# instance with another master or elsewhere, since the names come from the
# repair of one build and a rebuild may give them to other cells.
set eco_moves {
  {wire10887 BUFx16f_ASAP7_75t_SL 87.426 259.740 84.186 257.850}
  {wire10901 BUFx12f_ASAP7_75t_SL 87.642 259.470 83.430 258.390}
}
