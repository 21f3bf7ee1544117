# Top level at 1.15 GHz: the timing ECO on the frozen top, built on the
# ECO tile. It repeats signoff/cmu.toml but for the files, the tile's
# views and run, the constraints, the workload, [frozen] and the goal.
include = "signoff/cmu.limits.toml"
design = "designs/cmu.json"
patience = 4

[files]
synth = "build/cmu/results/asap7/cmu/base/1_2_yosys.v"
odb = "build/cmu/results/asap7/cmu/eco/6_final.odb"
gds = "build/cmu/results/asap7/cmu/eco/6_final.gds"

# The ECO may resize, swap, buffer and move cells, so placement and the
# netlist are left free. Logic, ports, pins, outline and the clock tree
# stay those of the frozen top, whose DEF is the start.
[frozen]
start = "build/cmu/results/asap7/cmu/base/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# The raised clock, 1.15 GHz
[[goal]]
figure = "period_ns"
max = 0.8695

# The bumps feed the top: a 20 um lattice of 4 um pads on M9, VDD and VSS in
# a checkerboard, so each rail's bumps stand 40 um apart. Three points along
# the strap under each pad, as the flow's bumps.tcl writes them.
[power]
workload = "test=workload +period_ns=0.8695"
sources.VDD = [
  ["M9", 6.540, 4.516],
  ["M9", 6.540, 6.016],
  ["M9", 6.540, 7.516],
  ["M9", 6.540, 44.516],
  ["M9", 6.540, 46.016],
  ["M9", 6.540, 47.516],
  ["M9", 6.540, 84.516],
  ["M9", 6.540, 86.016],
  ["M9", 6.540, 87.516],
  ["M9", 6.540, 124.516],
  ["M9", 6.540, 126.016],
  ["M9", 6.540, 127.516],
  ["M9", 6.540, 164.516],
  ["M9", 6.540, 166.016],
  ["M9", 6.540, 167.516],
  ["M9", 6.540, 204.516],
  ["M9", 6.540, 206.016],
  ["M9", 6.540, 207.516],
  ["M9", 6.540, 244.516],
  ["M9", 6.540, 246.016],
  ["M9", 6.540, 247.516],
  ["M9", 6.540, 284.516],
  ["M9", 6.540, 286.016],
  ["M9", 6.540, 287.516],
  ["M9", 6.540, 324.516],
  ["M9", 6.540, 326.016],
  ["M9", 6.540, 327.516],
  ["M9", 30.540, 24.516],
  ["M9", 30.540, 26.016],
  ["M9", 30.540, 27.516],
  ["M9", 30.540, 64.516],
  ["M9", 30.540, 66.016],
  ["M9", 30.540, 67.516],
  ["M9", 30.540, 104.516],
  ["M9", 30.540, 106.016],
  ["M9", 30.540, 107.516],
  ["M9", 30.540, 144.516],
  ["M9", 30.540, 146.016],
  ["M9", 30.540, 147.516],
  ["M9", 30.540, 184.516],
  ["M9", 30.540, 186.016],
  ["M9", 30.540, 187.516],
  ["M9", 30.540, 224.516],
  ["M9", 30.540, 226.016],
  ["M9", 30.540, 227.516],
  ["M9", 30.540, 264.516],
  ["M9", 30.540, 266.016],
  ["M9", 30.540, 267.516],
  ["M9", 30.540, 304.516],
  ["M9", 30.540, 306.016],
  ["M9", 30.540, 307.516],
  ["M9", 30.540, 344.516],
  ["M9", 30.540, 346.016],
  ["M9", 30.540, 347.516],
  ["M9", 46.540, 4.516],
  ["M9", 46.540, 6.016],
  ["M9", 46.540, 7.516],
  ["M9", 46.540, 44.516],
  ["M9", 46.540, 46.016],
  ["M9", 46.540, 47.516],
  ["M9", 46.540, 84.516],
  ["M9", 46.540, 86.016],
  ["M9", 46.540, 87.516],
  ["M9", 46.540, 124.516],
  ["M9", 46.540, 126.016],
  ["M9", 46.540, 127.516],
  ["M9", 46.540, 164.516],
  ["M9", 46.540, 166.016],
  ["M9", 46.540, 167.516],
  ["M9", 46.540, 204.516],
  ["M9", 46.540, 206.016],
  ["M9", 46.540, 207.516],
  ["M9", 46.540, 244.516],
  ["M9", 46.540, 246.016],
  ["M9", 46.540, 247.516],
  ["M9", 46.540, 284.516],
  ["M9", 46.540, 286.016],
  ["M9", 46.540, 287.516],
  ["M9", 46.540, 324.516],
  ["M9", 46.540, 326.016],
  ["M9", 46.540, 327.516],
  ["M9", 70.540, 24.516],
  ["M9", 70.540, 26.016],
  ["M9", 70.540, 27.516],
  ["M9", 70.540, 64.516],
  ["M9", 70.540, 66.016],
  ["M9", 70.540, 67.516],
  ["M9", 70.540, 104.516],
  ["M9", 70.540, 106.016],
  ["M9", 70.540, 107.516],
  ["M9", 70.540, 144.516],
  ["M9", 70.540, 146.016],
  ["M9", 70.540, 147.516],
  ["M9", 70.540, 184.516],
  ["M9", 70.540, 186.016],
  ["M9", 70.540, 187.516],
  ["M9", 70.540, 224.516],
  ["M9", 70.540, 226.016],
  ["M9", 70.540, 227.516],
  ["M9", 70.540, 264.516],
  ["M9", 70.540, 266.016],
  ["M9", 70.540, 267.516],
  ["M9", 70.540, 304.516],
  ["M9", 70.540, 306.016],
  ["M9", 70.540, 307.516],
  ["M9", 70.540, 344.516],
  ["M9", 70.540, 346.016],
  ["M9", 70.540, 347.516],
  ["M9", 86.540, 4.516],
  ["M9", 86.540, 6.016],
  ["M9", 86.540, 7.516],
  ["M9", 86.540, 44.516],
  ["M9", 86.540, 46.016],
  ["M9", 86.540, 47.516],
  ["M9", 86.540, 84.516],
  ["M9", 86.540, 86.016],
  ["M9", 86.540, 87.516],
  ["M9", 86.540, 124.516],
  ["M9", 86.540, 126.016],
  ["M9", 86.540, 127.516],
  ["M9", 86.540, 164.516],
  ["M9", 86.540, 166.016],
  ["M9", 86.540, 167.516],
  ["M9", 86.540, 204.516],
  ["M9", 86.540, 206.016],
  ["M9", 86.540, 207.516],
  ["M9", 86.540, 244.516],
  ["M9", 86.540, 246.016],
  ["M9", 86.540, 247.516],
  ["M9", 86.540, 284.516],
  ["M9", 86.540, 286.016],
  ["M9", 86.540, 287.516],
  ["M9", 86.540, 324.516],
  ["M9", 86.540, 326.016],
  ["M9", 86.540, 327.516],
  ["M9", 110.540, 24.516],
  ["M9", 110.540, 26.016],
  ["M9", 110.540, 27.516],
  ["M9", 110.540, 64.516],
  ["M9", 110.540, 66.016],
  ["M9", 110.540, 67.516],
  ["M9", 110.540, 104.516],
  ["M9", 110.540, 106.016],
  ["M9", 110.540, 107.516],
  ["M9", 110.540, 144.516],
  ["M9", 110.540, 146.016],
  ["M9", 110.540, 147.516],
  ["M9", 110.540, 184.516],
  ["M9", 110.540, 186.016],
  ["M9", 110.540, 187.516],
  ["M9", 110.540, 224.516],
  ["M9", 110.540, 226.016],
  ["M9", 110.540, 227.516],
  ["M9", 110.540, 264.516],
  ["M9", 110.540, 266.016],
  ["M9", 110.540, 267.516],
  ["M9", 110.540, 304.516],
  ["M9", 110.540, 306.016],
  ["M9", 110.540, 307.516],
  ["M9", 110.540, 344.516],
  ["M9", 110.540, 346.016],
  ["M9", 110.540, 347.516],
  ["M9", 126.540, 4.516],
  ["M9", 126.540, 6.016],
  ["M9", 126.540, 7.516],
  ["M9", 126.540, 44.516],
  ["M9", 126.540, 46.016],
  ["M9", 126.540, 47.516],
  ["M9", 126.540, 84.516],
  ["M9", 126.540, 86.016],
  ["M9", 126.540, 87.516],
  ["M9", 126.540, 124.516],
  ["M9", 126.540, 126.016],
  ["M9", 126.540, 127.516],
  ["M9", 126.540, 164.516],
  ["M9", 126.540, 166.016],
  ["M9", 126.540, 167.516],
  ["M9", 126.540, 204.516],
  ["M9", 126.540, 206.016],
  ["M9", 126.540, 207.516],
  ["M9", 126.540, 244.516],
  ["M9", 126.540, 246.016],
  ["M9", 126.540, 247.516],
  ["M9", 126.540, 284.516],
  ["M9", 126.540, 286.016],
  ["M9", 126.540, 287.516],
  ["M9", 126.540, 324.516],
  ["M9", 126.540, 326.016],
  ["M9", 126.540, 327.516],
  ["M9", 150.540, 24.516],
  ["M9", 150.540, 26.016],
  ["M9", 150.540, 27.516],
  ["M9", 150.540, 64.516],
  ["M9", 150.540, 66.016],
  ["M9", 150.540, 67.516],
  ["M9", 150.540, 104.516],
  ["M9", 150.540, 106.016],
  ["M9", 150.540, 107.516],
  ["M9", 150.540, 144.516],
  ["M9", 150.540, 146.016],
  ["M9", 150.540, 147.516],
  ["M9", 150.540, 184.516],
  ["M9", 150.540, 186.016],
  ["M9", 150.540, 187.516],
  ["M9", 150.540, 224.516],
  ["M9", 150.540, 226.016],
  ["M9", 150.540, 227.516],
  ["M9", 150.540, 264.516],
  ["M9", 150.540, 266.016],
  ["M9", 150.540, 267.516],
  ["M9", 150.540, 304.516],
  ["M9", 150.540, 306.016],
  ["M9", 150.540, 307.516],
  ["M9", 150.540, 344.516],
  ["M9", 150.540, 346.016],
  ["M9", 150.540, 347.516],
  ["M9", 166.540, 4.516],
  ["M9", 166.540, 6.016],
  ["M9", 166.540, 7.516],
  ["M9", 166.540, 44.516],
  ["M9", 166.540, 46.016],
  ["M9", 166.540, 47.516],
  ["M9", 166.540, 84.516],
  ["M9", 166.540, 86.016],
  ["M9", 166.540, 87.516],
  ["M9", 166.540, 124.516],
  ["M9", 166.540, 126.016],
  ["M9", 166.540, 127.516],
  ["M9", 166.540, 164.516],
  ["M9", 166.540, 166.016],
  ["M9", 166.540, 167.516],
  ["M9", 166.540, 204.516],
  ["M9", 166.540, 206.016],
  ["M9", 166.540, 207.516],
  ["M9", 166.540, 244.516],
  ["M9", 166.540, 246.016],
  ["M9", 166.540, 247.516],
  ["M9", 166.540, 284.516],
  ["M9", 166.540, 286.016],
  ["M9", 166.540, 287.516],
  ["M9", 166.540, 324.516],
  ["M9", 166.540, 326.016],
  ["M9", 166.540, 327.516],
  ["M9", 190.540, 24.516],
  ["M9", 190.540, 26.016],
  ["M9", 190.540, 27.516],
  ["M9", 190.540, 64.516],
  ["M9", 190.540, 66.016],
  ["M9", 190.540, 67.516],
  ["M9", 190.540, 104.516],
  ["M9", 190.540, 106.016],
  ["M9", 190.540, 107.516],
  ["M9", 190.540, 144.516],
  ["M9", 190.540, 146.016],
  ["M9", 190.540, 147.516],
  ["M9", 190.540, 184.516],
  ["M9", 190.540, 186.016],
  ["M9", 190.540, 187.516],
  ["M9", 190.540, 224.516],
  ["M9", 190.540, 226.016],
  ["M9", 190.540, 227.516],
  ["M9", 190.540, 264.516],
  ["M9", 190.540, 266.016],
  ["M9", 190.540, 267.516],
  ["M9", 190.540, 304.516],
  ["M9", 190.540, 306.016],
  ["M9", 190.540, 307.516],
  ["M9", 190.540, 344.516],
  ["M9", 190.540, 346.016],
  ["M9", 190.540, 347.516],
  ["M9", 206.540, 4.516],
  ["M9", 206.540, 6.016],
  ["M9", 206.540, 7.516],
  ["M9", 206.540, 44.516],
  ["M9", 206.540, 46.016],
  ["M9", 206.540, 47.516],
  ["M9", 206.540, 84.516],
  ["M9", 206.540, 86.016],
  ["M9", 206.540, 87.516],
  ["M9", 206.540, 124.516],
  ["M9", 206.540, 126.016],
  ["M9", 206.540, 127.516],
  ["M9", 206.540, 164.516],
  ["M9", 206.540, 166.016],
  ["M9", 206.540, 167.516],
  ["M9", 206.540, 204.516],
  ["M9", 206.540, 206.016],
  ["M9", 206.540, 207.516],
  ["M9", 206.540, 244.516],
  ["M9", 206.540, 246.016],
  ["M9", 206.540, 247.516],
  ["M9", 206.540, 284.516],
  ["M9", 206.540, 286.016],
  ["M9", 206.540, 287.516],
  ["M9", 206.540, 324.516],
  ["M9", 206.540, 326.016],
  ["M9", 206.540, 327.516],
  ["M9", 230.540, 24.516],
  ["M9", 230.540, 26.016],
  ["M9", 230.540, 27.516],
  ["M9", 230.540, 64.516],
  ["M9", 230.540, 66.016],
  ["M9", 230.540, 67.516],
  ["M9", 230.540, 104.516],
  ["M9", 230.540, 106.016],
  ["M9", 230.540, 107.516],
  ["M9", 230.540, 144.516],
  ["M9", 230.540, 146.016],
  ["M9", 230.540, 147.516],
  ["M9", 230.540, 184.516],
  ["M9", 230.540, 186.016],
  ["M9", 230.540, 187.516],
  ["M9", 230.540, 224.516],
  ["M9", 230.540, 226.016],
  ["M9", 230.540, 227.516],
  ["M9", 230.540, 264.516],
  ["M9", 230.540, 266.016],
  ["M9", 230.540, 267.516],
  ["M9", 230.540, 304.516],
  ["M9", 230.540, 306.016],
  ["M9", 230.540, 307.516],
  ["M9", 230.540, 344.516],
  ["M9", 230.540, 346.016],
  ["M9", 230.540, 347.516],
  ["M9", 246.540, 4.516],
  ["M9", 246.540, 6.016],
  ["M9", 246.540, 7.516],
  ["M9", 246.540, 44.516],
  ["M9", 246.540, 46.016],
  ["M9", 246.540, 47.516],
  ["M9", 246.540, 84.516],
  ["M9", 246.540, 86.016],
  ["M9", 246.540, 87.516],
  ["M9", 246.540, 124.516],
  ["M9", 246.540, 126.016],
  ["M9", 246.540, 127.516],
  ["M9", 246.540, 164.516],
  ["M9", 246.540, 166.016],
  ["M9", 246.540, 167.516],
  ["M9", 246.540, 204.516],
  ["M9", 246.540, 206.016],
  ["M9", 246.540, 207.516],
  ["M9", 246.540, 244.516],
  ["M9", 246.540, 246.016],
  ["M9", 246.540, 247.516],
  ["M9", 246.540, 284.516],
  ["M9", 246.540, 286.016],
  ["M9", 246.540, 287.516],
  ["M9", 246.540, 324.516],
  ["M9", 246.540, 326.016],
  ["M9", 246.540, 327.516],
  ["M9", 270.540, 24.516],
  ["M9", 270.540, 26.016],
  ["M9", 270.540, 27.516],
  ["M9", 270.540, 64.516],
  ["M9", 270.540, 66.016],
  ["M9", 270.540, 67.516],
  ["M9", 270.540, 104.516],
  ["M9", 270.540, 106.016],
  ["M9", 270.540, 107.516],
  ["M9", 270.540, 144.516],
  ["M9", 270.540, 146.016],
  ["M9", 270.540, 147.516],
  ["M9", 286.540, 4.516],
  ["M9", 286.540, 6.016],
  ["M9", 286.540, 7.516],
  ["M9", 286.540, 44.516],
  ["M9", 286.540, 46.016],
  ["M9", 286.540, 47.516],
  ["M9", 286.540, 84.516],
  ["M9", 286.540, 86.016],
  ["M9", 286.540, 87.516],
  ["M9", 286.540, 124.516],
  ["M9", 286.540, 126.016],
  ["M9", 286.540, 127.516],
  ["M9", 286.540, 164.516],
  ["M9", 286.540, 166.016],
  ["M9", 286.540, 167.516],
  ["M9", 310.540, 24.516],
  ["M9", 310.540, 26.016],
  ["M9", 310.540, 27.516],
  ["M9", 310.540, 64.516],
  ["M9", 310.540, 66.016],
  ["M9", 310.540, 67.516],
  ["M9", 310.540, 104.516],
  ["M9", 310.540, 106.016],
  ["M9", 310.540, 107.516],
  ["M9", 310.540, 144.516],
  ["M9", 310.540, 146.016],
  ["M9", 310.540, 147.516],
  ["M9", 326.540, 4.516],
  ["M9", 326.540, 6.016],
  ["M9", 326.540, 7.516],
  ["M9", 326.540, 44.516],
  ["M9", 326.540, 46.016],
  ["M9", 326.540, 47.516],
  ["M9", 326.540, 84.516],
  ["M9", 326.540, 86.016],
  ["M9", 326.540, 87.516],
  ["M9", 326.540, 124.516],
  ["M9", 326.540, 126.016],
  ["M9", 326.540, 127.516],
  ["M9", 326.540, 164.516],
  ["M9", 326.540, 166.016],
  ["M9", 326.540, 167.516],
  ["M9", 350.540, 24.516],
  ["M9", 350.540, 26.016],
  ["M9", 350.540, 27.516],
  ["M9", 350.540, 64.516],
  ["M9", 350.540, 66.016],
  ["M9", 350.540, 67.516],
  ["M9", 350.540, 104.516],
  ["M9", 350.540, 106.016],
  ["M9", 350.540, 107.516],
  ["M9", 350.540, 144.516],
  ["M9", 350.540, 146.016],
  ["M9", 350.540, 147.516],
  ["M9", 366.540, 4.516],
  ["M9", 366.540, 6.016],
  ["M9", 366.540, 7.516],
  ["M9", 366.540, 44.516],
  ["M9", 366.540, 46.016],
  ["M9", 366.540, 47.516],
  ["M9", 366.540, 84.516],
  ["M9", 366.540, 86.016],
  ["M9", 366.540, 87.516],
  ["M9", 366.540, 124.516],
  ["M9", 366.540, 126.016],
  ["M9", 366.540, 127.516],
  ["M9", 366.540, 164.516],
  ["M9", 366.540, 166.016],
  ["M9", 366.540, 167.516],
  ["M9", 390.540, 24.516],
  ["M9", 390.540, 26.016],
  ["M9", 390.540, 27.516],
  ["M9", 390.540, 64.516],
  ["M9", 390.540, 66.016],
  ["M9", 390.540, 67.516],
  ["M9", 390.540, 104.516],
  ["M9", 390.540, 106.016],
  ["M9", 390.540, 107.516],
  ["M9", 390.540, 144.516],
  ["M9", 390.540, 146.016],
  ["M9", 390.540, 147.516],
  ["M9", 406.540, 4.516],
  ["M9", 406.540, 6.016],
  ["M9", 406.540, 7.516],
  ["M9", 406.540, 44.516],
  ["M9", 406.540, 46.016],
  ["M9", 406.540, 47.516],
  ["M9", 406.540, 84.516],
  ["M9", 406.540, 86.016],
  ["M9", 406.540, 87.516],
  ["M9", 406.540, 124.516],
  ["M9", 406.540, 126.016],
  ["M9", 406.540, 127.516],
  ["M9", 406.540, 164.516],
  ["M9", 406.540, 166.016],
  ["M9", 406.540, 167.516],
  ["M9", 430.540, 24.516],
  ["M9", 430.540, 26.016],
  ["M9", 430.540, 27.516],
  ["M9", 430.540, 64.516],
  ["M9", 430.540, 66.016],
  ["M9", 430.540, 67.516],
  ["M9", 430.540, 104.516],
  ["M9", 430.540, 106.016],
  ["M9", 430.540, 107.516],
  ["M9", 430.540, 144.516],
  ["M9", 430.540, 146.016],
  ["M9", 430.540, 147.516],
  ["M9", 446.540, 4.516],
  ["M9", 446.540, 6.016],
  ["M9", 446.540, 7.516],
  ["M9", 446.540, 44.516],
  ["M9", 446.540, 46.016],
  ["M9", 446.540, 47.516],
  ["M9", 446.540, 84.516],
  ["M9", 446.540, 86.016],
  ["M9", 446.540, 87.516],
  ["M9", 446.540, 124.516],
  ["M9", 446.540, 126.016],
  ["M9", 446.540, 127.516],
  ["M9", 446.540, 164.516],
  ["M9", 446.540, 166.016],
  ["M9", 446.540, 167.516],
  ["M9", 470.540, 24.516],
  ["M9", 470.540, 26.016],
  ["M9", 470.540, 27.516],
  ["M9", 470.540, 64.516],
  ["M9", 470.540, 66.016],
  ["M9", 470.540, 67.516],
  ["M9", 470.540, 104.516],
  ["M9", 470.540, 106.016],
  ["M9", 470.540, 107.516],
  ["M9", 470.540, 144.516],
  ["M9", 470.540, 146.016],
  ["M9", 470.540, 147.516],
  ["M9", 486.540, 4.516],
  ["M9", 486.540, 6.016],
  ["M9", 486.540, 7.516],
  ["M9", 486.540, 44.516],
  ["M9", 486.540, 46.016],
  ["M9", 486.540, 47.516],
  ["M9", 486.540, 84.516],
  ["M9", 486.540, 86.016],
  ["M9", 486.540, 87.516],
  ["M9", 486.540, 124.516],
  ["M9", 486.540, 126.016],
  ["M9", 486.540, 127.516],
  ["M9", 486.540, 164.516],
  ["M9", 486.540, 166.016],
  ["M9", 486.540, 167.516],
  ["M9", 510.540, 24.516],
  ["M9", 510.540, 26.016],
  ["M9", 510.540, 27.516],
  ["M9", 510.540, 64.516],
  ["M9", 510.540, 66.016],
  ["M9", 510.540, 67.516],
  ["M9", 510.540, 104.516],
  ["M9", 510.540, 106.016],
  ["M9", 510.540, 107.516],
  ["M9", 510.540, 144.516],
  ["M9", 510.540, 146.016],
  ["M9", 510.540, 147.516],
]
sources.VSS = [
  ["M9", 10.540, 24.516],
  ["M9", 10.540, 26.016],
  ["M9", 10.540, 27.516],
  ["M9", 10.540, 64.516],
  ["M9", 10.540, 66.016],
  ["M9", 10.540, 67.516],
  ["M9", 10.540, 104.516],
  ["M9", 10.540, 106.016],
  ["M9", 10.540, 107.516],
  ["M9", 10.540, 144.516],
  ["M9", 10.540, 146.016],
  ["M9", 10.540, 147.516],
  ["M9", 10.540, 184.516],
  ["M9", 10.540, 186.016],
  ["M9", 10.540, 187.516],
  ["M9", 10.540, 224.516],
  ["M9", 10.540, 226.016],
  ["M9", 10.540, 227.516],
  ["M9", 10.540, 264.516],
  ["M9", 10.540, 266.016],
  ["M9", 10.540, 267.516],
  ["M9", 10.540, 304.516],
  ["M9", 10.540, 306.016],
  ["M9", 10.540, 307.516],
  ["M9", 10.540, 344.516],
  ["M9", 10.540, 346.016],
  ["M9", 10.540, 347.516],
  ["M9", 26.540, 4.516],
  ["M9", 26.540, 6.016],
  ["M9", 26.540, 7.516],
  ["M9", 26.540, 44.516],
  ["M9", 26.540, 46.016],
  ["M9", 26.540, 47.516],
  ["M9", 26.540, 84.516],
  ["M9", 26.540, 86.016],
  ["M9", 26.540, 87.516],
  ["M9", 26.540, 124.516],
  ["M9", 26.540, 126.016],
  ["M9", 26.540, 127.516],
  ["M9", 26.540, 164.516],
  ["M9", 26.540, 166.016],
  ["M9", 26.540, 167.516],
  ["M9", 26.540, 204.516],
  ["M9", 26.540, 206.016],
  ["M9", 26.540, 207.516],
  ["M9", 26.540, 244.516],
  ["M9", 26.540, 246.016],
  ["M9", 26.540, 247.516],
  ["M9", 26.540, 284.516],
  ["M9", 26.540, 286.016],
  ["M9", 26.540, 287.516],
  ["M9", 26.540, 324.516],
  ["M9", 26.540, 326.016],
  ["M9", 26.540, 327.516],
  ["M9", 50.540, 24.516],
  ["M9", 50.540, 26.016],
  ["M9", 50.540, 27.516],
  ["M9", 50.540, 64.516],
  ["M9", 50.540, 66.016],
  ["M9", 50.540, 67.516],
  ["M9", 50.540, 104.516],
  ["M9", 50.540, 106.016],
  ["M9", 50.540, 107.516],
  ["M9", 50.540, 144.516],
  ["M9", 50.540, 146.016],
  ["M9", 50.540, 147.516],
  ["M9", 50.540, 184.516],
  ["M9", 50.540, 186.016],
  ["M9", 50.540, 187.516],
  ["M9", 50.540, 224.516],
  ["M9", 50.540, 226.016],
  ["M9", 50.540, 227.516],
  ["M9", 50.540, 264.516],
  ["M9", 50.540, 266.016],
  ["M9", 50.540, 267.516],
  ["M9", 50.540, 304.516],
  ["M9", 50.540, 306.016],
  ["M9", 50.540, 307.516],
  ["M9", 50.540, 344.516],
  ["M9", 50.540, 346.016],
  ["M9", 50.540, 347.516],
  ["M9", 66.540, 4.516],
  ["M9", 66.540, 6.016],
  ["M9", 66.540, 7.516],
  ["M9", 66.540, 44.516],
  ["M9", 66.540, 46.016],
  ["M9", 66.540, 47.516],
  ["M9", 66.540, 84.516],
  ["M9", 66.540, 86.016],
  ["M9", 66.540, 87.516],
  ["M9", 66.540, 124.516],
  ["M9", 66.540, 126.016],
  ["M9", 66.540, 127.516],
  ["M9", 66.540, 164.516],
  ["M9", 66.540, 166.016],
  ["M9", 66.540, 167.516],
  ["M9", 66.540, 204.516],
  ["M9", 66.540, 206.016],
  ["M9", 66.540, 207.516],
  ["M9", 66.540, 244.516],
  ["M9", 66.540, 246.016],
  ["M9", 66.540, 247.516],
  ["M9", 66.540, 284.516],
  ["M9", 66.540, 286.016],
  ["M9", 66.540, 287.516],
  ["M9", 66.540, 324.516],
  ["M9", 66.540, 326.016],
  ["M9", 66.540, 327.516],
  ["M9", 90.540, 24.516],
  ["M9", 90.540, 26.016],
  ["M9", 90.540, 27.516],
  ["M9", 90.540, 64.516],
  ["M9", 90.540, 66.016],
  ["M9", 90.540, 67.516],
  ["M9", 90.540, 104.516],
  ["M9", 90.540, 106.016],
  ["M9", 90.540, 107.516],
  ["M9", 90.540, 144.516],
  ["M9", 90.540, 146.016],
  ["M9", 90.540, 147.516],
  ["M9", 90.540, 184.516],
  ["M9", 90.540, 186.016],
  ["M9", 90.540, 187.516],
  ["M9", 90.540, 224.516],
  ["M9", 90.540, 226.016],
  ["M9", 90.540, 227.516],
  ["M9", 90.540, 264.516],
  ["M9", 90.540, 266.016],
  ["M9", 90.540, 267.516],
  ["M9", 90.540, 304.516],
  ["M9", 90.540, 306.016],
  ["M9", 90.540, 307.516],
  ["M9", 90.540, 344.516],
  ["M9", 90.540, 346.016],
  ["M9", 90.540, 347.516],
  ["M9", 106.540, 4.516],
  ["M9", 106.540, 6.016],
  ["M9", 106.540, 7.516],
  ["M9", 106.540, 44.516],
  ["M9", 106.540, 46.016],
  ["M9", 106.540, 47.516],
  ["M9", 106.540, 84.516],
  ["M9", 106.540, 86.016],
  ["M9", 106.540, 87.516],
  ["M9", 106.540, 124.516],
  ["M9", 106.540, 126.016],
  ["M9", 106.540, 127.516],
  ["M9", 106.540, 164.516],
  ["M9", 106.540, 166.016],
  ["M9", 106.540, 167.516],
  ["M9", 106.540, 204.516],
  ["M9", 106.540, 206.016],
  ["M9", 106.540, 207.516],
  ["M9", 106.540, 244.516],
  ["M9", 106.540, 246.016],
  ["M9", 106.540, 247.516],
  ["M9", 106.540, 284.516],
  ["M9", 106.540, 286.016],
  ["M9", 106.540, 287.516],
  ["M9", 106.540, 324.516],
  ["M9", 106.540, 326.016],
  ["M9", 106.540, 327.516],
  ["M9", 130.540, 24.516],
  ["M9", 130.540, 26.016],
  ["M9", 130.540, 27.516],
  ["M9", 130.540, 64.516],
  ["M9", 130.540, 66.016],
  ["M9", 130.540, 67.516],
  ["M9", 130.540, 104.516],
  ["M9", 130.540, 106.016],
  ["M9", 130.540, 107.516],
  ["M9", 130.540, 144.516],
  ["M9", 130.540, 146.016],
  ["M9", 130.540, 147.516],
  ["M9", 130.540, 184.516],
  ["M9", 130.540, 186.016],
  ["M9", 130.540, 187.516],
  ["M9", 130.540, 224.516],
  ["M9", 130.540, 226.016],
  ["M9", 130.540, 227.516],
  ["M9", 130.540, 264.516],
  ["M9", 130.540, 266.016],
  ["M9", 130.540, 267.516],
  ["M9", 130.540, 304.516],
  ["M9", 130.540, 306.016],
  ["M9", 130.540, 307.516],
  ["M9", 130.540, 344.516],
  ["M9", 130.540, 346.016],
  ["M9", 130.540, 347.516],
  ["M9", 146.540, 4.516],
  ["M9", 146.540, 6.016],
  ["M9", 146.540, 7.516],
  ["M9", 146.540, 44.516],
  ["M9", 146.540, 46.016],
  ["M9", 146.540, 47.516],
  ["M9", 146.540, 84.516],
  ["M9", 146.540, 86.016],
  ["M9", 146.540, 87.516],
  ["M9", 146.540, 124.516],
  ["M9", 146.540, 126.016],
  ["M9", 146.540, 127.516],
  ["M9", 146.540, 164.516],
  ["M9", 146.540, 166.016],
  ["M9", 146.540, 167.516],
  ["M9", 146.540, 204.516],
  ["M9", 146.540, 206.016],
  ["M9", 146.540, 207.516],
  ["M9", 146.540, 244.516],
  ["M9", 146.540, 246.016],
  ["M9", 146.540, 247.516],
  ["M9", 146.540, 284.516],
  ["M9", 146.540, 286.016],
  ["M9", 146.540, 287.516],
  ["M9", 146.540, 324.516],
  ["M9", 146.540, 326.016],
  ["M9", 146.540, 327.516],
  ["M9", 170.540, 24.516],
  ["M9", 170.540, 26.016],
  ["M9", 170.540, 27.516],
  ["M9", 170.540, 64.516],
  ["M9", 170.540, 66.016],
  ["M9", 170.540, 67.516],
  ["M9", 170.540, 104.516],
  ["M9", 170.540, 106.016],
  ["M9", 170.540, 107.516],
  ["M9", 170.540, 144.516],
  ["M9", 170.540, 146.016],
  ["M9", 170.540, 147.516],
  ["M9", 170.540, 184.516],
  ["M9", 170.540, 186.016],
  ["M9", 170.540, 187.516],
  ["M9", 170.540, 224.516],
  ["M9", 170.540, 226.016],
  ["M9", 170.540, 227.516],
  ["M9", 170.540, 264.516],
  ["M9", 170.540, 266.016],
  ["M9", 170.540, 267.516],
  ["M9", 170.540, 304.516],
  ["M9", 170.540, 306.016],
  ["M9", 170.540, 307.516],
  ["M9", 170.540, 344.516],
  ["M9", 170.540, 346.016],
  ["M9", 170.540, 347.516],
  ["M9", 186.540, 4.516],
  ["M9", 186.540, 6.016],
  ["M9", 186.540, 7.516],
  ["M9", 186.540, 44.516],
  ["M9", 186.540, 46.016],
  ["M9", 186.540, 47.516],
  ["M9", 186.540, 84.516],
  ["M9", 186.540, 86.016],
  ["M9", 186.540, 87.516],
  ["M9", 186.540, 124.516],
  ["M9", 186.540, 126.016],
  ["M9", 186.540, 127.516],
  ["M9", 186.540, 164.516],
  ["M9", 186.540, 166.016],
  ["M9", 186.540, 167.516],
  ["M9", 186.540, 204.516],
  ["M9", 186.540, 206.016],
  ["M9", 186.540, 207.516],
  ["M9", 186.540, 244.516],
  ["M9", 186.540, 246.016],
  ["M9", 186.540, 247.516],
  ["M9", 186.540, 284.516],
  ["M9", 186.540, 286.016],
  ["M9", 186.540, 287.516],
  ["M9", 186.540, 324.516],
  ["M9", 186.540, 326.016],
  ["M9", 186.540, 327.516],
  ["M9", 210.540, 24.516],
  ["M9", 210.540, 26.016],
  ["M9", 210.540, 27.516],
  ["M9", 210.540, 64.516],
  ["M9", 210.540, 66.016],
  ["M9", 210.540, 67.516],
  ["M9", 210.540, 104.516],
  ["M9", 210.540, 106.016],
  ["M9", 210.540, 107.516],
  ["M9", 210.540, 144.516],
  ["M9", 210.540, 146.016],
  ["M9", 210.540, 147.516],
  ["M9", 210.540, 184.516],
  ["M9", 210.540, 186.016],
  ["M9", 210.540, 187.516],
  ["M9", 210.540, 224.516],
  ["M9", 210.540, 226.016],
  ["M9", 210.540, 227.516],
  ["M9", 210.540, 264.516],
  ["M9", 210.540, 266.016],
  ["M9", 210.540, 267.516],
  ["M9", 210.540, 304.516],
  ["M9", 210.540, 306.016],
  ["M9", 210.540, 307.516],
  ["M9", 210.540, 344.516],
  ["M9", 210.540, 346.016],
  ["M9", 210.540, 347.516],
  ["M9", 226.540, 4.516],
  ["M9", 226.540, 6.016],
  ["M9", 226.540, 7.516],
  ["M9", 226.540, 44.516],
  ["M9", 226.540, 46.016],
  ["M9", 226.540, 47.516],
  ["M9", 226.540, 84.516],
  ["M9", 226.540, 86.016],
  ["M9", 226.540, 87.516],
  ["M9", 226.540, 124.516],
  ["M9", 226.540, 126.016],
  ["M9", 226.540, 127.516],
  ["M9", 226.540, 164.516],
  ["M9", 226.540, 166.016],
  ["M9", 226.540, 167.516],
  ["M9", 226.540, 204.516],
  ["M9", 226.540, 206.016],
  ["M9", 226.540, 207.516],
  ["M9", 226.540, 244.516],
  ["M9", 226.540, 246.016],
  ["M9", 226.540, 247.516],
  ["M9", 226.540, 284.516],
  ["M9", 226.540, 286.016],
  ["M9", 226.540, 287.516],
  ["M9", 226.540, 324.516],
  ["M9", 226.540, 326.016],
  ["M9", 226.540, 327.516],
  ["M9", 250.540, 24.516],
  ["M9", 250.540, 26.016],
  ["M9", 250.540, 27.516],
  ["M9", 250.540, 64.516],
  ["M9", 250.540, 66.016],
  ["M9", 250.540, 67.516],
  ["M9", 250.540, 104.516],
  ["M9", 250.540, 106.016],
  ["M9", 250.540, 107.516],
  ["M9", 250.540, 144.516],
  ["M9", 250.540, 146.016],
  ["M9", 250.540, 147.516],
  ["M9", 250.540, 184.516],
  ["M9", 250.540, 186.016],
  ["M9", 250.540, 187.516],
  ["M9", 250.540, 224.516],
  ["M9", 250.540, 226.016],
  ["M9", 250.540, 227.516],
  ["M9", 250.540, 264.516],
  ["M9", 250.540, 266.016],
  ["M9", 250.540, 267.516],
  ["M9", 250.540, 304.516],
  ["M9", 250.540, 306.016],
  ["M9", 250.540, 307.516],
  ["M9", 250.540, 344.516],
  ["M9", 250.540, 346.016],
  ["M9", 250.540, 347.516],
  ["M9", 266.540, 4.516],
  ["M9", 266.540, 6.016],
  ["M9", 266.540, 7.516],
  ["M9", 266.540, 44.516],
  ["M9", 266.540, 46.016],
  ["M9", 266.540, 47.516],
  ["M9", 266.540, 84.516],
  ["M9", 266.540, 86.016],
  ["M9", 266.540, 87.516],
  ["M9", 266.540, 124.516],
  ["M9", 266.540, 126.016],
  ["M9", 266.540, 127.516],
  ["M9", 266.540, 164.516],
  ["M9", 266.540, 166.016],
  ["M9", 266.540, 167.516],
  ["M9", 290.540, 24.516],
  ["M9", 290.540, 26.016],
  ["M9", 290.540, 27.516],
  ["M9", 290.540, 64.516],
  ["M9", 290.540, 66.016],
  ["M9", 290.540, 67.516],
  ["M9", 290.540, 104.516],
  ["M9", 290.540, 106.016],
  ["M9", 290.540, 107.516],
  ["M9", 290.540, 144.516],
  ["M9", 290.540, 146.016],
  ["M9", 290.540, 147.516],
  ["M9", 306.540, 4.516],
  ["M9", 306.540, 6.016],
  ["M9", 306.540, 7.516],
  ["M9", 306.540, 44.516],
  ["M9", 306.540, 46.016],
  ["M9", 306.540, 47.516],
  ["M9", 306.540, 84.516],
  ["M9", 306.540, 86.016],
  ["M9", 306.540, 87.516],
  ["M9", 306.540, 124.516],
  ["M9", 306.540, 126.016],
  ["M9", 306.540, 127.516],
  ["M9", 306.540, 164.516],
  ["M9", 306.540, 166.016],
  ["M9", 306.540, 167.516],
  ["M9", 330.540, 24.516],
  ["M9", 330.540, 26.016],
  ["M9", 330.540, 27.516],
  ["M9", 330.540, 64.516],
  ["M9", 330.540, 66.016],
  ["M9", 330.540, 67.516],
  ["M9", 330.540, 104.516],
  ["M9", 330.540, 106.016],
  ["M9", 330.540, 107.516],
  ["M9", 330.540, 144.516],
  ["M9", 330.540, 146.016],
  ["M9", 330.540, 147.516],
  ["M9", 346.540, 4.516],
  ["M9", 346.540, 6.016],
  ["M9", 346.540, 7.516],
  ["M9", 346.540, 44.516],
  ["M9", 346.540, 46.016],
  ["M9", 346.540, 47.516],
  ["M9", 346.540, 84.516],
  ["M9", 346.540, 86.016],
  ["M9", 346.540, 87.516],
  ["M9", 346.540, 124.516],
  ["M9", 346.540, 126.016],
  ["M9", 346.540, 127.516],
  ["M9", 346.540, 164.516],
  ["M9", 346.540, 166.016],
  ["M9", 346.540, 167.516],
  ["M9", 370.540, 24.516],
  ["M9", 370.540, 26.016],
  ["M9", 370.540, 27.516],
  ["M9", 370.540, 64.516],
  ["M9", 370.540, 66.016],
  ["M9", 370.540, 67.516],
  ["M9", 370.540, 104.516],
  ["M9", 370.540, 106.016],
  ["M9", 370.540, 107.516],
  ["M9", 370.540, 144.516],
  ["M9", 370.540, 146.016],
  ["M9", 370.540, 147.516],
  ["M9", 386.540, 4.516],
  ["M9", 386.540, 6.016],
  ["M9", 386.540, 7.516],
  ["M9", 386.540, 44.516],
  ["M9", 386.540, 46.016],
  ["M9", 386.540, 47.516],
  ["M9", 386.540, 84.516],
  ["M9", 386.540, 86.016],
  ["M9", 386.540, 87.516],
  ["M9", 386.540, 124.516],
  ["M9", 386.540, 126.016],
  ["M9", 386.540, 127.516],
  ["M9", 386.540, 164.516],
  ["M9", 386.540, 166.016],
  ["M9", 386.540, 167.516],
  ["M9", 410.540, 24.516],
  ["M9", 410.540, 26.016],
  ["M9", 410.540, 27.516],
  ["M9", 410.540, 64.516],
  ["M9", 410.540, 66.016],
  ["M9", 410.540, 67.516],
  ["M9", 410.540, 104.516],
  ["M9", 410.540, 106.016],
  ["M9", 410.540, 107.516],
  ["M9", 410.540, 144.516],
  ["M9", 410.540, 146.016],
  ["M9", 410.540, 147.516],
  ["M9", 426.540, 4.516],
  ["M9", 426.540, 6.016],
  ["M9", 426.540, 7.516],
  ["M9", 426.540, 44.516],
  ["M9", 426.540, 46.016],
  ["M9", 426.540, 47.516],
  ["M9", 426.540, 84.516],
  ["M9", 426.540, 86.016],
  ["M9", 426.540, 87.516],
  ["M9", 426.540, 124.516],
  ["M9", 426.540, 126.016],
  ["M9", 426.540, 127.516],
  ["M9", 426.540, 164.516],
  ["M9", 426.540, 166.016],
  ["M9", 426.540, 167.516],
  ["M9", 450.540, 24.516],
  ["M9", 450.540, 26.016],
  ["M9", 450.540, 27.516],
  ["M9", 450.540, 64.516],
  ["M9", 450.540, 66.016],
  ["M9", 450.540, 67.516],
  ["M9", 450.540, 104.516],
  ["M9", 450.540, 106.016],
  ["M9", 450.540, 107.516],
  ["M9", 450.540, 144.516],
  ["M9", 450.540, 146.016],
  ["M9", 450.540, 147.516],
  ["M9", 466.540, 4.516],
  ["M9", 466.540, 6.016],
  ["M9", 466.540, 7.516],
  ["M9", 466.540, 44.516],
  ["M9", 466.540, 46.016],
  ["M9", 466.540, 47.516],
  ["M9", 466.540, 84.516],
  ["M9", 466.540, 86.016],
  ["M9", 466.540, 87.516],
  ["M9", 466.540, 124.516],
  ["M9", 466.540, 126.016],
  ["M9", 466.540, 127.516],
  ["M9", 466.540, 164.516],
  ["M9", 466.540, 166.016],
  ["M9", 466.540, 167.516],
  ["M9", 490.540, 24.516],
  ["M9", 490.540, 26.016],
  ["M9", 490.540, 27.516],
  ["M9", 490.540, 64.516],
  ["M9", 490.540, 66.016],
  ["M9", 490.540, 67.516],
  ["M9", 490.540, 104.516],
  ["M9", 490.540, 106.016],
  ["M9", 490.540, 107.516],
  ["M9", 490.540, 144.516],
  ["M9", 490.540, 146.016],
  ["M9", 490.540, 147.516],
  ["M9", 506.540, 4.516],
  ["M9", 506.540, 6.016],
  ["M9", 506.540, 7.516],
  ["M9", 506.540, 44.516],
  ["M9", 506.540, 46.016],
  ["M9", 506.540, 47.516],
  ["M9", 506.540, 84.516],
  ["M9", 506.540, 86.016],
  ["M9", 506.540, 87.516],
  ["M9", 506.540, 124.516],
  ["M9", 506.540, 126.016],
  ["M9", 506.540, 127.516],
  ["M9", 506.540, 164.516],
  ["M9", 506.540, 166.016],
  ["M9", 506.540, 167.516],
]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[macro]]
name = "cmu_tile"
lef = "build/cmu_tile/views-eco/cmu_tile.lef"
gds = "build/cmu_tile/results/asap7/cmu_tile/eco/6_final.gds"
lib = { slow = "build/cmu_tile/views-eco/cmu_tile_slow.lib", fast = "build/cmu_tile/views-eco/cmu_tile_fast.lib", typical = "build/cmu_tile/views-eco/cmu_tile_typical.lib" }
report = "build/signoff/cmu_tile_eco/report.json"

[[mode]]
name = "func"
sdc = ["eco/cmu_eco.sdc", "flow/cmu/cmu_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/cmu_eco.sdc", "flow/cmu/cmu_scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after floorplan and placement"

# Inputs and outputs that the interface specification leaves unused
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "The register file answers OKAY (0) or SLVERR (2) and nothing else, so bit 0 of each response is always 0 (Jekabpils-CMU interface, Registers)."

[[allow]]
what = "unread_input"
names = ["axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "No register has a field above bit 23, and bits that the register table does not name ignore writes, so the top byte of a write and its strobe are never read (Jekabpils-CMU interface, Registers)."

[[allow]]
what = "unread_input"
names = ["rtr_data[0]", "rtr_data[1]", "rtr_data[2]", "rtr_data[3]", "rtr_data[4]", "rtr_data[5]", "rtr_data[6]", "rtr_data[7]", "rtr_data[8]", "rtr_data[9]", "rtr_data[10]", "rtr_data[11]", "rtr_data[32]", "rtr_data[33]", "rtr_data[34]", "rtr_data[35]", "rtr_data[36]", "rtr_data[37]", "rtr_data[38]", "rtr_data[39]", "rtr_data[40]", "rtr_data[41]", "rtr_data[42]", "rtr_data[43]", "rtr_data[64]", "rtr_data[65]", "rtr_data[66]", "rtr_data[67]", "rtr_data[68]", "rtr_data[69]", "rtr_data[70]", "rtr_data[71]", "rtr_data[72]", "rtr_data[73]", "rtr_data[74]", "rtr_data[75]"]
reason = "The stencil uses the 12-bit fraction, bits 23:12 of each Q8.24 coordinate, and bits 11:0 of x, y and z are not used (Jekabpils-CMU interface, Stencil and filter)."
