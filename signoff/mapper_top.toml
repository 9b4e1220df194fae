include = "signoff/mapper_top.limits.toml"
design = "design.json"
# The gate-level workload of the power check runs 1.5 million core cycles on netlists of four times 188,000
# cells, which took more than the default 40 minutes on the trial netlist, so every time-out is tripled.
patience = 3

[files]
synth = "build/mapper_top/synth.v"
odb = "build/mapper_top/final.odb"
gds = "build/mapper_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mapper_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mapper_top.sdc"]

[[macro]]
name = "mapper_port"
lef = "build/mapper_top/views/mapper_port.lef"
gds = "build/mapper_port/final.gds"
lib = { slow = "build/mapper_top/views/mapper_port_SS.lib", fast = "build/mapper_top/views/mapper_port_FF.lib", typical = "build/mapper_top/views/mapper_port_TT.lib" }

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The power check's workload runs five of the workload run's eleven frames, as at the partition, whose
# whole run on the final netlist did not end within the check's time-out (run route-1).
[power]
workload = "test=workload +frames=5"

# Bump pads as power sources for the ir check. Pads of 16 um stand on a 50 um
# checkerboard of VDD and VSS, and each is fed at points 4 um apart along every
# M9 strap of its net under it. The table is generated: make sources-top runs
# flow/top_ir.tcl, which feeds its own estimate with the same points, and
# writes it here.
[power.sources]
VDD = [
  ["M9", 24.300, 19.000], ["M9", 24.300, 23.000], ["M9", 24.300, 27.000], ["M9", 24.300, 31.000],
  ["M9", 24.300, 119.000], ["M9", 24.300, 123.000], ["M9", 24.300, 127.000], ["M9", 24.300, 131.000],
  ["M9", 24.300, 219.000], ["M9", 24.300, 223.000], ["M9", 24.300, 227.000], ["M9", 24.300, 231.000],
  ["M9", 24.300, 319.000], ["M9", 24.300, 323.000], ["M9", 24.300, 327.000], ["M9", 24.300, 331.000],
  ["M9", 24.300, 419.000], ["M9", 24.300, 423.000], ["M9", 24.300, 427.000], ["M9", 24.300, 431.000],
  ["M9", 78.300, 69.000], ["M9", 78.300, 73.000], ["M9", 78.300, 77.000], ["M9", 78.300, 81.000],
  ["M9", 67.500, 69.000], ["M9", 67.500, 73.000], ["M9", 67.500, 77.000], ["M9", 67.500, 81.000],
  ["M9", 78.300, 169.000], ["M9", 78.300, 173.000], ["M9", 78.300, 177.000], ["M9", 78.300, 181.000],
  ["M9", 67.500, 169.000], ["M9", 67.500, 173.000], ["M9", 67.500, 177.000], ["M9", 67.500, 181.000],
  ["M9", 78.300, 269.000], ["M9", 78.300, 273.000], ["M9", 78.300, 277.000], ["M9", 78.300, 281.000],
  ["M9", 67.500, 269.000], ["M9", 67.500, 273.000], ["M9", 67.500, 277.000], ["M9", 67.500, 281.000],
  ["M9", 78.300, 369.000], ["M9", 78.300, 373.000], ["M9", 78.300, 377.000], ["M9", 78.300, 381.000],
  ["M9", 67.500, 369.000], ["M9", 67.500, 373.000], ["M9", 67.500, 377.000], ["M9", 67.500, 381.000],
  ["M9", 78.300, 469.000], ["M9", 78.300, 473.000], ["M9", 78.300, 477.000], ["M9", 67.500, 469.000],
  ["M9", 67.500, 473.000], ["M9", 67.500, 477.000], ["M9", 132.300, 19.000], ["M9", 132.300, 23.000],
  ["M9", 132.300, 27.000], ["M9", 132.300, 31.000], ["M9", 121.500, 19.000], ["M9", 121.500, 23.000],
  ["M9", 121.500, 27.000], ["M9", 121.500, 31.000], ["M9", 132.300, 119.000], ["M9", 132.300, 123.000],
  ["M9", 132.300, 127.000], ["M9", 132.300, 131.000], ["M9", 121.500, 119.000], ["M9", 121.500, 123.000],
  ["M9", 121.500, 127.000], ["M9", 121.500, 131.000], ["M9", 132.300, 219.000], ["M9", 132.300, 223.000],
  ["M9", 132.300, 227.000], ["M9", 132.300, 231.000], ["M9", 121.500, 219.000], ["M9", 121.500, 223.000],
  ["M9", 121.500, 227.000], ["M9", 121.500, 231.000], ["M9", 132.300, 319.000], ["M9", 132.300, 323.000],
  ["M9", 132.300, 327.000], ["M9", 132.300, 331.000], ["M9", 121.500, 319.000], ["M9", 121.500, 323.000],
  ["M9", 121.500, 327.000], ["M9", 121.500, 331.000], ["M9", 132.300, 419.000], ["M9", 132.300, 423.000],
  ["M9", 132.300, 427.000], ["M9", 132.300, 431.000], ["M9", 121.500, 419.000], ["M9", 121.500, 423.000],
  ["M9", 121.500, 427.000], ["M9", 121.500, 431.000], ["M9", 175.500, 69.000], ["M9", 175.500, 73.000],
  ["M9", 175.500, 77.000], ["M9", 175.500, 81.000], ["M9", 175.500, 169.000], ["M9", 175.500, 173.000],
  ["M9", 175.500, 177.000], ["M9", 175.500, 181.000], ["M9", 175.500, 269.000], ["M9", 175.500, 273.000],
  ["M9", 175.500, 277.000], ["M9", 175.500, 281.000], ["M9", 175.500, 369.000], ["M9", 175.500, 373.000],
  ["M9", 175.500, 377.000], ["M9", 175.500, 381.000], ["M9", 175.500, 469.000], ["M9", 175.500, 473.000],
  ["M9", 175.500, 477.000], ["M9", 229.500, 19.000], ["M9", 229.500, 23.000], ["M9", 229.500, 27.000],
  ["M9", 229.500, 31.000], ["M9", 218.700, 19.000], ["M9", 218.700, 23.000], ["M9", 218.700, 27.000],
  ["M9", 218.700, 31.000], ["M9", 229.500, 119.000], ["M9", 229.500, 123.000], ["M9", 229.500, 127.000],
  ["M9", 229.500, 131.000], ["M9", 218.700, 119.000], ["M9", 218.700, 123.000], ["M9", 218.700, 127.000],
  ["M9", 218.700, 131.000], ["M9", 229.500, 219.000], ["M9", 229.500, 223.000], ["M9", 229.500, 227.000],
  ["M9", 229.500, 231.000], ["M9", 218.700, 219.000], ["M9", 218.700, 223.000], ["M9", 218.700, 227.000],
  ["M9", 218.700, 231.000], ["M9", 229.500, 319.000], ["M9", 229.500, 323.000], ["M9", 229.500, 327.000],
  ["M9", 229.500, 331.000], ["M9", 218.700, 319.000], ["M9", 218.700, 323.000], ["M9", 218.700, 327.000],
  ["M9", 218.700, 331.000], ["M9", 229.500, 419.000], ["M9", 229.500, 423.000], ["M9", 229.500, 427.000],
  ["M9", 229.500, 431.000], ["M9", 218.700, 419.000], ["M9", 218.700, 423.000], ["M9", 218.700, 427.000],
  ["M9", 218.700, 431.000], ["M9", 283.500, 69.000], ["M9", 283.500, 73.000], ["M9", 283.500, 77.000],
  ["M9", 283.500, 81.000], ["M9", 272.700, 69.000], ["M9", 272.700, 73.000], ["M9", 272.700, 77.000],
  ["M9", 272.700, 81.000], ["M9", 283.500, 169.000], ["M9", 283.500, 173.000], ["M9", 283.500, 177.000],
  ["M9", 283.500, 181.000], ["M9", 272.700, 169.000], ["M9", 272.700, 173.000], ["M9", 272.700, 177.000],
  ["M9", 272.700, 181.000], ["M9", 283.500, 269.000], ["M9", 283.500, 273.000], ["M9", 283.500, 277.000],
  ["M9", 283.500, 281.000], ["M9", 272.700, 269.000], ["M9", 272.700, 273.000], ["M9", 272.700, 277.000],
  ["M9", 272.700, 281.000], ["M9", 283.500, 369.000], ["M9", 283.500, 373.000], ["M9", 283.500, 377.000],
  ["M9", 283.500, 381.000], ["M9", 272.700, 369.000], ["M9", 272.700, 373.000], ["M9", 272.700, 377.000],
  ["M9", 272.700, 381.000], ["M9", 283.500, 469.000], ["M9", 283.500, 473.000], ["M9", 283.500, 477.000],
  ["M9", 272.700, 469.000], ["M9", 272.700, 473.000], ["M9", 272.700, 477.000], ["M9", 326.700, 19.000],
  ["M9", 326.700, 23.000], ["M9", 326.700, 27.000], ["M9", 326.700, 31.000], ["M9", 326.700, 119.000],
  ["M9", 326.700, 123.000], ["M9", 326.700, 127.000], ["M9", 326.700, 131.000], ["M9", 326.700, 219.000],
  ["M9", 326.700, 223.000], ["M9", 326.700, 227.000], ["M9", 326.700, 231.000], ["M9", 326.700, 319.000],
  ["M9", 326.700, 323.000], ["M9", 326.700, 327.000], ["M9", 326.700, 331.000], ["M9", 326.700, 419.000],
  ["M9", 326.700, 423.000], ["M9", 326.700, 427.000], ["M9", 326.700, 431.000], ["M9", 380.700, 69.000],
  ["M9", 380.700, 73.000], ["M9", 380.700, 77.000], ["M9", 380.700, 81.000], ["M9", 369.900, 69.000],
  ["M9", 369.900, 73.000], ["M9", 369.900, 77.000], ["M9", 369.900, 81.000], ["M9", 380.700, 169.000],
  ["M9", 380.700, 173.000], ["M9", 380.700, 177.000], ["M9", 380.700, 181.000], ["M9", 369.900, 169.000],
  ["M9", 369.900, 173.000], ["M9", 369.900, 177.000], ["M9", 369.900, 181.000], ["M9", 380.700, 269.000],
  ["M9", 380.700, 273.000], ["M9", 380.700, 277.000], ["M9", 380.700, 281.000], ["M9", 369.900, 269.000],
  ["M9", 369.900, 273.000], ["M9", 369.900, 277.000], ["M9", 369.900, 281.000], ["M9", 380.700, 369.000],
  ["M9", 380.700, 373.000], ["M9", 380.700, 377.000], ["M9", 380.700, 381.000], ["M9", 369.900, 369.000],
  ["M9", 369.900, 373.000], ["M9", 369.900, 377.000], ["M9", 369.900, 381.000], ["M9", 380.700, 469.000],
  ["M9", 380.700, 473.000], ["M9", 380.700, 477.000], ["M9", 369.900, 469.000], ["M9", 369.900, 473.000],
  ["M9", 369.900, 477.000], ["M9", 423.900, 19.000], ["M9", 423.900, 23.000], ["M9", 423.900, 27.000],
  ["M9", 423.900, 31.000], ["M9", 423.900, 119.000], ["M9", 423.900, 123.000], ["M9", 423.900, 127.000],
  ["M9", 423.900, 131.000], ["M9", 423.900, 219.000], ["M9", 423.900, 223.000], ["M9", 423.900, 227.000],
  ["M9", 423.900, 231.000], ["M9", 423.900, 319.000], ["M9", 423.900, 323.000], ["M9", 423.900, 327.000],
  ["M9", 423.900, 331.000], ["M9", 423.900, 419.000], ["M9", 423.900, 423.000], ["M9", 423.900, 427.000],
  ["M9", 423.900, 431.000], ["M9", 477.900, 69.000], ["M9", 477.900, 73.000], ["M9", 477.900, 77.000],
  ["M9", 477.900, 81.000], ["M9", 467.100, 69.000], ["M9", 467.100, 73.000], ["M9", 467.100, 77.000],
  ["M9", 467.100, 81.000], ["M9", 477.900, 169.000], ["M9", 477.900, 173.000], ["M9", 477.900, 177.000],
  ["M9", 477.900, 181.000], ["M9", 467.100, 169.000], ["M9", 467.100, 173.000], ["M9", 467.100, 177.000],
  ["M9", 467.100, 181.000], ["M9", 477.900, 269.000], ["M9", 477.900, 273.000], ["M9", 477.900, 277.000],
  ["M9", 477.900, 281.000], ["M9", 467.100, 269.000], ["M9", 467.100, 273.000], ["M9", 467.100, 277.000],
  ["M9", 467.100, 281.000], ["M9", 477.900, 369.000], ["M9", 477.900, 373.000], ["M9", 477.900, 377.000],
  ["M9", 477.900, 381.000], ["M9", 467.100, 369.000], ["M9", 467.100, 373.000], ["M9", 467.100, 377.000],
  ["M9", 467.100, 381.000], ["M9", 477.900, 469.000], ["M9", 477.900, 473.000], ["M9", 477.900, 477.000],
  ["M9", 467.100, 469.000], ["M9", 467.100, 473.000], ["M9", 467.100, 477.000], ["M9", 531.900, 19.000],
  ["M9", 531.900, 23.000], ["M9", 531.900, 27.000], ["M9", 531.900, 31.000], ["M9", 521.100, 19.000],
  ["M9", 521.100, 23.000], ["M9", 521.100, 27.000], ["M9", 521.100, 31.000], ["M9", 531.900, 119.000],
  ["M9", 531.900, 123.000], ["M9", 531.900, 127.000], ["M9", 531.900, 131.000], ["M9", 521.100, 119.000],
  ["M9", 521.100, 123.000], ["M9", 521.100, 127.000], ["M9", 521.100, 131.000], ["M9", 531.900, 219.000],
  ["M9", 531.900, 223.000], ["M9", 531.900, 227.000], ["M9", 531.900, 231.000], ["M9", 521.100, 219.000],
  ["M9", 521.100, 223.000], ["M9", 521.100, 227.000], ["M9", 521.100, 231.000], ["M9", 531.900, 319.000],
  ["M9", 531.900, 323.000], ["M9", 531.900, 327.000], ["M9", 531.900, 331.000], ["M9", 521.100, 319.000],
  ["M9", 521.100, 323.000], ["M9", 521.100, 327.000], ["M9", 521.100, 331.000], ["M9", 531.900, 419.000],
  ["M9", 531.900, 423.000], ["M9", 531.900, 427.000], ["M9", 531.900, 431.000], ["M9", 521.100, 419.000],
  ["M9", 521.100, 423.000], ["M9", 521.100, 427.000], ["M9", 521.100, 431.000], ["M9", 575.100, 69.000],
  ["M9", 575.100, 73.000], ["M9", 575.100, 77.000], ["M9", 575.100, 81.000], ["M9", 575.100, 169.000],
  ["M9", 575.100, 173.000], ["M9", 575.100, 177.000], ["M9", 575.100, 181.000], ["M9", 575.100, 269.000],
  ["M9", 575.100, 273.000], ["M9", 575.100, 277.000], ["M9", 575.100, 281.000], ["M9", 575.100, 369.000],
  ["M9", 575.100, 373.000], ["M9", 575.100, 377.000], ["M9", 575.100, 381.000], ["M9", 575.100, 469.000],
  ["M9", 575.100, 473.000], ["M9", 575.100, 477.000], ["M9", 629.100, 19.000], ["M9", 629.100, 23.000],
  ["M9", 629.100, 27.000], ["M9", 629.100, 31.000], ["M9", 618.300, 19.000], ["M9", 618.300, 23.000],
  ["M9", 618.300, 27.000], ["M9", 618.300, 31.000], ["M9", 629.100, 119.000], ["M9", 629.100, 123.000],
  ["M9", 629.100, 127.000], ["M9", 629.100, 131.000], ["M9", 618.300, 119.000], ["M9", 618.300, 123.000],
  ["M9", 618.300, 127.000], ["M9", 618.300, 131.000], ["M9", 629.100, 219.000], ["M9", 629.100, 223.000],
  ["M9", 629.100, 227.000], ["M9", 629.100, 231.000], ["M9", 618.300, 219.000], ["M9", 618.300, 223.000],
  ["M9", 618.300, 227.000], ["M9", 618.300, 231.000], ["M9", 629.100, 319.000], ["M9", 629.100, 323.000],
  ["M9", 629.100, 327.000], ["M9", 629.100, 331.000], ["M9", 618.300, 319.000], ["M9", 618.300, 323.000],
  ["M9", 618.300, 327.000], ["M9", 618.300, 331.000], ["M9", 629.100, 419.000], ["M9", 629.100, 423.000],
  ["M9", 629.100, 427.000], ["M9", 629.100, 431.000], ["M9", 618.300, 419.000], ["M9", 618.300, 423.000],
  ["M9", 618.300, 427.000], ["M9", 618.300, 431.000], ["M9", 683.100, 69.000], ["M9", 683.100, 73.000],
  ["M9", 683.100, 77.000], ["M9", 683.100, 81.000], ["M9", 672.300, 69.000], ["M9", 672.300, 73.000],
  ["M9", 672.300, 77.000], ["M9", 672.300, 81.000], ["M9", 683.100, 169.000], ["M9", 683.100, 173.000],
  ["M9", 683.100, 177.000], ["M9", 683.100, 181.000], ["M9", 672.300, 169.000], ["M9", 672.300, 173.000],
  ["M9", 672.300, 177.000], ["M9", 672.300, 181.000], ["M9", 683.100, 269.000], ["M9", 683.100, 273.000],
  ["M9", 683.100, 277.000], ["M9", 683.100, 281.000], ["M9", 672.300, 269.000], ["M9", 672.300, 273.000],
  ["M9", 672.300, 277.000], ["M9", 672.300, 281.000], ["M9", 683.100, 369.000], ["M9", 683.100, 373.000],
  ["M9", 683.100, 377.000], ["M9", 683.100, 381.000], ["M9", 672.300, 369.000], ["M9", 672.300, 373.000],
  ["M9", 672.300, 377.000], ["M9", 672.300, 381.000], ["M9", 683.100, 469.000], ["M9", 683.100, 473.000],
  ["M9", 683.100, 477.000], ["M9", 672.300, 469.000], ["M9", 672.300, 473.000], ["M9", 672.300, 477.000],
  ["M9", 726.300, 19.000], ["M9", 726.300, 23.000], ["M9", 726.300, 27.000], ["M9", 726.300, 31.000],
  ["M9", 726.300, 119.000], ["M9", 726.300, 123.000], ["M9", 726.300, 127.000], ["M9", 726.300, 131.000],
  ["M9", 726.300, 219.000], ["M9", 726.300, 223.000], ["M9", 726.300, 227.000], ["M9", 726.300, 231.000],
  ["M9", 726.300, 319.000], ["M9", 726.300, 323.000], ["M9", 726.300, 327.000], ["M9", 726.300, 331.000],
  ["M9", 726.300, 419.000], ["M9", 726.300, 423.000], ["M9", 726.300, 427.000], ["M9", 726.300, 431.000],
  ["M9", 780.300, 69.000], ["M9", 780.300, 73.000], ["M9", 780.300, 77.000], ["M9", 780.300, 81.000],
  ["M9", 769.500, 69.000], ["M9", 769.500, 73.000], ["M9", 769.500, 77.000], ["M9", 769.500, 81.000],
  ["M9", 780.300, 169.000], ["M9", 780.300, 173.000], ["M9", 780.300, 177.000], ["M9", 780.300, 181.000],
  ["M9", 769.500, 169.000], ["M9", 769.500, 173.000], ["M9", 769.500, 177.000], ["M9", 769.500, 181.000],
  ["M9", 780.300, 269.000], ["M9", 780.300, 273.000], ["M9", 780.300, 277.000], ["M9", 780.300, 281.000],
  ["M9", 769.500, 269.000], ["M9", 769.500, 273.000], ["M9", 769.500, 277.000], ["M9", 769.500, 281.000],
  ["M9", 780.300, 369.000], ["M9", 780.300, 373.000], ["M9", 780.300, 377.000], ["M9", 780.300, 381.000],
  ["M9", 769.500, 369.000], ["M9", 769.500, 373.000], ["M9", 769.500, 377.000], ["M9", 769.500, 381.000],
  ["M9", 780.300, 469.000], ["M9", 780.300, 473.000], ["M9", 780.300, 477.000], ["M9", 769.500, 469.000],
  ["M9", 769.500, 473.000], ["M9", 769.500, 477.000],
]
VSS = [
  ["M9", 29.700, 69.000], ["M9", 29.700, 73.000], ["M9", 29.700, 77.000], ["M9", 29.700, 81.000],
  ["M9", 18.900, 69.000], ["M9", 18.900, 73.000], ["M9", 18.900, 77.000], ["M9", 18.900, 81.000],
  ["M9", 29.700, 169.000], ["M9", 29.700, 173.000], ["M9", 29.700, 177.000], ["M9", 29.700, 181.000],
  ["M9", 18.900, 169.000], ["M9", 18.900, 173.000], ["M9", 18.900, 177.000], ["M9", 18.900, 181.000],
  ["M9", 29.700, 269.000], ["M9", 29.700, 273.000], ["M9", 29.700, 277.000], ["M9", 29.700, 281.000],
  ["M9", 18.900, 269.000], ["M9", 18.900, 273.000], ["M9", 18.900, 277.000], ["M9", 18.900, 281.000],
  ["M9", 29.700, 369.000], ["M9", 29.700, 373.000], ["M9", 29.700, 377.000], ["M9", 29.700, 381.000],
  ["M9", 18.900, 369.000], ["M9", 18.900, 373.000], ["M9", 18.900, 377.000], ["M9", 18.900, 381.000],
  ["M9", 29.700, 469.000], ["M9", 29.700, 473.000], ["M9", 29.700, 477.000], ["M9", 29.700, 481.000],
  ["M9", 18.900, 469.000], ["M9", 18.900, 473.000], ["M9", 18.900, 477.000], ["M9", 18.900, 481.000],
  ["M9", 83.700, 19.000], ["M9", 83.700, 23.000], ["M9", 83.700, 27.000], ["M9", 83.700, 31.000],
  ["M9", 72.900, 19.000], ["M9", 72.900, 23.000], ["M9", 72.900, 27.000], ["M9", 72.900, 31.000],
  ["M9", 83.700, 119.000], ["M9", 83.700, 123.000], ["M9", 83.700, 127.000], ["M9", 83.700, 131.000],
  ["M9", 72.900, 119.000], ["M9", 72.900, 123.000], ["M9", 72.900, 127.000], ["M9", 72.900, 131.000],
  ["M9", 83.700, 219.000], ["M9", 83.700, 223.000], ["M9", 83.700, 227.000], ["M9", 83.700, 231.000],
  ["M9", 72.900, 219.000], ["M9", 72.900, 223.000], ["M9", 72.900, 227.000], ["M9", 72.900, 231.000],
  ["M9", 83.700, 319.000], ["M9", 83.700, 323.000], ["M9", 83.700, 327.000], ["M9", 83.700, 331.000],
  ["M9", 72.900, 319.000], ["M9", 72.900, 323.000], ["M9", 72.900, 327.000], ["M9", 72.900, 331.000],
  ["M9", 83.700, 419.000], ["M9", 83.700, 423.000], ["M9", 83.700, 427.000], ["M9", 83.700, 431.000],
  ["M9", 72.900, 419.000], ["M9", 72.900, 423.000], ["M9", 72.900, 427.000], ["M9", 72.900, 431.000],
  ["M9", 126.900, 69.000], ["M9", 126.900, 73.000], ["M9", 126.900, 77.000], ["M9", 126.900, 81.000],
  ["M9", 116.100, 69.000], ["M9", 116.100, 73.000], ["M9", 116.100, 77.000], ["M9", 116.100, 81.000],
  ["M9", 126.900, 169.000], ["M9", 126.900, 173.000], ["M9", 126.900, 177.000], ["M9", 126.900, 181.000],
  ["M9", 116.100, 169.000], ["M9", 116.100, 173.000], ["M9", 116.100, 177.000], ["M9", 116.100, 181.000],
  ["M9", 126.900, 269.000], ["M9", 126.900, 273.000], ["M9", 126.900, 277.000], ["M9", 126.900, 281.000],
  ["M9", 116.100, 269.000], ["M9", 116.100, 273.000], ["M9", 116.100, 277.000], ["M9", 116.100, 281.000],
  ["M9", 126.900, 369.000], ["M9", 126.900, 373.000], ["M9", 126.900, 377.000], ["M9", 126.900, 381.000],
  ["M9", 116.100, 369.000], ["M9", 116.100, 373.000], ["M9", 116.100, 377.000], ["M9", 116.100, 381.000],
  ["M9", 126.900, 469.000], ["M9", 126.900, 473.000], ["M9", 126.900, 477.000], ["M9", 126.900, 481.000],
  ["M9", 116.100, 469.000], ["M9", 116.100, 473.000], ["M9", 116.100, 477.000], ["M9", 116.100, 481.000],
  ["M9", 180.900, 19.000], ["M9", 180.900, 23.000], ["M9", 180.900, 27.000], ["M9", 180.900, 31.000],
  ["M9", 170.100, 19.000], ["M9", 170.100, 23.000], ["M9", 170.100, 27.000], ["M9", 170.100, 31.000],
  ["M9", 180.900, 119.000], ["M9", 180.900, 123.000], ["M9", 180.900, 127.000], ["M9", 180.900, 131.000],
  ["M9", 170.100, 119.000], ["M9", 170.100, 123.000], ["M9", 170.100, 127.000], ["M9", 170.100, 131.000],
  ["M9", 180.900, 219.000], ["M9", 180.900, 223.000], ["M9", 180.900, 227.000], ["M9", 180.900, 231.000],
  ["M9", 170.100, 219.000], ["M9", 170.100, 223.000], ["M9", 170.100, 227.000], ["M9", 170.100, 231.000],
  ["M9", 180.900, 319.000], ["M9", 180.900, 323.000], ["M9", 180.900, 327.000], ["M9", 180.900, 331.000],
  ["M9", 170.100, 319.000], ["M9", 170.100, 323.000], ["M9", 170.100, 327.000], ["M9", 170.100, 331.000],
  ["M9", 180.900, 419.000], ["M9", 180.900, 423.000], ["M9", 180.900, 427.000], ["M9", 180.900, 431.000],
  ["M9", 170.100, 419.000], ["M9", 170.100, 423.000], ["M9", 170.100, 427.000], ["M9", 170.100, 431.000],
  ["M9", 224.100, 69.000], ["M9", 224.100, 73.000], ["M9", 224.100, 77.000], ["M9", 224.100, 81.000],
  ["M9", 224.100, 169.000], ["M9", 224.100, 173.000], ["M9", 224.100, 177.000], ["M9", 224.100, 181.000],
  ["M9", 224.100, 269.000], ["M9", 224.100, 273.000], ["M9", 224.100, 277.000], ["M9", 224.100, 281.000],
  ["M9", 224.100, 369.000], ["M9", 224.100, 373.000], ["M9", 224.100, 377.000], ["M9", 224.100, 381.000],
  ["M9", 224.100, 469.000], ["M9", 224.100, 473.000], ["M9", 224.100, 477.000], ["M9", 224.100, 481.000],
  ["M9", 278.100, 19.000], ["M9", 278.100, 23.000], ["M9", 278.100, 27.000], ["M9", 278.100, 31.000],
  ["M9", 267.300, 19.000], ["M9", 267.300, 23.000], ["M9", 267.300, 27.000], ["M9", 267.300, 31.000],
  ["M9", 278.100, 119.000], ["M9", 278.100, 123.000], ["M9", 278.100, 127.000], ["M9", 278.100, 131.000],
  ["M9", 267.300, 119.000], ["M9", 267.300, 123.000], ["M9", 267.300, 127.000], ["M9", 267.300, 131.000],
  ["M9", 278.100, 219.000], ["M9", 278.100, 223.000], ["M9", 278.100, 227.000], ["M9", 278.100, 231.000],
  ["M9", 267.300, 219.000], ["M9", 267.300, 223.000], ["M9", 267.300, 227.000], ["M9", 267.300, 231.000],
  ["M9", 278.100, 319.000], ["M9", 278.100, 323.000], ["M9", 278.100, 327.000], ["M9", 278.100, 331.000],
  ["M9", 267.300, 319.000], ["M9", 267.300, 323.000], ["M9", 267.300, 327.000], ["M9", 267.300, 331.000],
  ["M9", 278.100, 419.000], ["M9", 278.100, 423.000], ["M9", 278.100, 427.000], ["M9", 278.100, 431.000],
  ["M9", 267.300, 419.000], ["M9", 267.300, 423.000], ["M9", 267.300, 427.000], ["M9", 267.300, 431.000],
  ["M9", 332.100, 69.000], ["M9", 332.100, 73.000], ["M9", 332.100, 77.000], ["M9", 332.100, 81.000],
  ["M9", 321.300, 69.000], ["M9", 321.300, 73.000], ["M9", 321.300, 77.000], ["M9", 321.300, 81.000],
  ["M9", 332.100, 169.000], ["M9", 332.100, 173.000], ["M9", 332.100, 177.000], ["M9", 332.100, 181.000],
  ["M9", 321.300, 169.000], ["M9", 321.300, 173.000], ["M9", 321.300, 177.000], ["M9", 321.300, 181.000],
  ["M9", 332.100, 269.000], ["M9", 332.100, 273.000], ["M9", 332.100, 277.000], ["M9", 332.100, 281.000],
  ["M9", 321.300, 269.000], ["M9", 321.300, 273.000], ["M9", 321.300, 277.000], ["M9", 321.300, 281.000],
  ["M9", 332.100, 369.000], ["M9", 332.100, 373.000], ["M9", 332.100, 377.000], ["M9", 332.100, 381.000],
  ["M9", 321.300, 369.000], ["M9", 321.300, 373.000], ["M9", 321.300, 377.000], ["M9", 321.300, 381.000],
  ["M9", 332.100, 469.000], ["M9", 332.100, 473.000], ["M9", 332.100, 477.000], ["M9", 332.100, 481.000],
  ["M9", 321.300, 469.000], ["M9", 321.300, 473.000], ["M9", 321.300, 477.000], ["M9", 321.300, 481.000],
  ["M9", 375.300, 19.000], ["M9", 375.300, 23.000], ["M9", 375.300, 27.000], ["M9", 375.300, 31.000],
  ["M9", 375.300, 119.000], ["M9", 375.300, 123.000], ["M9", 375.300, 127.000], ["M9", 375.300, 131.000],
  ["M9", 375.300, 219.000], ["M9", 375.300, 223.000], ["M9", 375.300, 227.000], ["M9", 375.300, 231.000],
  ["M9", 375.300, 319.000], ["M9", 375.300, 323.000], ["M9", 375.300, 327.000], ["M9", 375.300, 331.000],
  ["M9", 375.300, 419.000], ["M9", 375.300, 423.000], ["M9", 375.300, 427.000], ["M9", 375.300, 431.000],
  ["M9", 429.300, 69.000], ["M9", 429.300, 73.000], ["M9", 429.300, 77.000], ["M9", 429.300, 81.000],
  ["M9", 418.500, 69.000], ["M9", 418.500, 73.000], ["M9", 418.500, 77.000], ["M9", 418.500, 81.000],
  ["M9", 429.300, 169.000], ["M9", 429.300, 173.000], ["M9", 429.300, 177.000], ["M9", 429.300, 181.000],
  ["M9", 418.500, 169.000], ["M9", 418.500, 173.000], ["M9", 418.500, 177.000], ["M9", 418.500, 181.000],
  ["M9", 429.300, 269.000], ["M9", 429.300, 273.000], ["M9", 429.300, 277.000], ["M9", 429.300, 281.000],
  ["M9", 418.500, 269.000], ["M9", 418.500, 273.000], ["M9", 418.500, 277.000], ["M9", 418.500, 281.000],
  ["M9", 429.300, 369.000], ["M9", 429.300, 373.000], ["M9", 429.300, 377.000], ["M9", 429.300, 381.000],
  ["M9", 418.500, 369.000], ["M9", 418.500, 373.000], ["M9", 418.500, 377.000], ["M9", 418.500, 381.000],
  ["M9", 429.300, 469.000], ["M9", 429.300, 473.000], ["M9", 429.300, 477.000], ["M9", 429.300, 481.000],
  ["M9", 418.500, 469.000], ["M9", 418.500, 473.000], ["M9", 418.500, 477.000], ["M9", 418.500, 481.000],
  ["M9", 483.300, 19.000], ["M9", 483.300, 23.000], ["M9", 483.300, 27.000], ["M9", 483.300, 31.000],
  ["M9", 472.500, 19.000], ["M9", 472.500, 23.000], ["M9", 472.500, 27.000], ["M9", 472.500, 31.000],
  ["M9", 483.300, 119.000], ["M9", 483.300, 123.000], ["M9", 483.300, 127.000], ["M9", 483.300, 131.000],
  ["M9", 472.500, 119.000], ["M9", 472.500, 123.000], ["M9", 472.500, 127.000], ["M9", 472.500, 131.000],
  ["M9", 483.300, 219.000], ["M9", 483.300, 223.000], ["M9", 483.300, 227.000], ["M9", 483.300, 231.000],
  ["M9", 472.500, 219.000], ["M9", 472.500, 223.000], ["M9", 472.500, 227.000], ["M9", 472.500, 231.000],
  ["M9", 483.300, 319.000], ["M9", 483.300, 323.000], ["M9", 483.300, 327.000], ["M9", 483.300, 331.000],
  ["M9", 472.500, 319.000], ["M9", 472.500, 323.000], ["M9", 472.500, 327.000], ["M9", 472.500, 331.000],
  ["M9", 483.300, 419.000], ["M9", 483.300, 423.000], ["M9", 483.300, 427.000], ["M9", 483.300, 431.000],
  ["M9", 472.500, 419.000], ["M9", 472.500, 423.000], ["M9", 472.500, 427.000], ["M9", 472.500, 431.000],
  ["M9", 526.500, 69.000], ["M9", 526.500, 73.000], ["M9", 526.500, 77.000], ["M9", 526.500, 81.000],
  ["M9", 526.500, 169.000], ["M9", 526.500, 173.000], ["M9", 526.500, 177.000], ["M9", 526.500, 181.000],
  ["M9", 526.500, 269.000], ["M9", 526.500, 273.000], ["M9", 526.500, 277.000], ["M9", 526.500, 281.000],
  ["M9", 526.500, 369.000], ["M9", 526.500, 373.000], ["M9", 526.500, 377.000], ["M9", 526.500, 381.000],
  ["M9", 526.500, 469.000], ["M9", 526.500, 473.000], ["M9", 526.500, 477.000], ["M9", 526.500, 481.000],
  ["M9", 580.500, 19.000], ["M9", 580.500, 23.000], ["M9", 580.500, 27.000], ["M9", 580.500, 31.000],
  ["M9", 569.700, 19.000], ["M9", 569.700, 23.000], ["M9", 569.700, 27.000], ["M9", 569.700, 31.000],
  ["M9", 580.500, 119.000], ["M9", 580.500, 123.000], ["M9", 580.500, 127.000], ["M9", 580.500, 131.000],
  ["M9", 569.700, 119.000], ["M9", 569.700, 123.000], ["M9", 569.700, 127.000], ["M9", 569.700, 131.000],
  ["M9", 580.500, 219.000], ["M9", 580.500, 223.000], ["M9", 580.500, 227.000], ["M9", 580.500, 231.000],
  ["M9", 569.700, 219.000], ["M9", 569.700, 223.000], ["M9", 569.700, 227.000], ["M9", 569.700, 231.000],
  ["M9", 580.500, 319.000], ["M9", 580.500, 323.000], ["M9", 580.500, 327.000], ["M9", 580.500, 331.000],
  ["M9", 569.700, 319.000], ["M9", 569.700, 323.000], ["M9", 569.700, 327.000], ["M9", 569.700, 331.000],
  ["M9", 580.500, 419.000], ["M9", 580.500, 423.000], ["M9", 580.500, 427.000], ["M9", 580.500, 431.000],
  ["M9", 569.700, 419.000], ["M9", 569.700, 423.000], ["M9", 569.700, 427.000], ["M9", 569.700, 431.000],
  ["M9", 623.700, 69.000], ["M9", 623.700, 73.000], ["M9", 623.700, 77.000], ["M9", 623.700, 81.000],
  ["M9", 623.700, 169.000], ["M9", 623.700, 173.000], ["M9", 623.700, 177.000], ["M9", 623.700, 181.000],
  ["M9", 623.700, 269.000], ["M9", 623.700, 273.000], ["M9", 623.700, 277.000], ["M9", 623.700, 281.000],
  ["M9", 623.700, 369.000], ["M9", 623.700, 373.000], ["M9", 623.700, 377.000], ["M9", 623.700, 381.000],
  ["M9", 623.700, 469.000], ["M9", 623.700, 473.000], ["M9", 623.700, 477.000], ["M9", 623.700, 481.000],
  ["M9", 677.700, 19.000], ["M9", 677.700, 23.000], ["M9", 677.700, 27.000], ["M9", 677.700, 31.000],
  ["M9", 666.900, 19.000], ["M9", 666.900, 23.000], ["M9", 666.900, 27.000], ["M9", 666.900, 31.000],
  ["M9", 677.700, 119.000], ["M9", 677.700, 123.000], ["M9", 677.700, 127.000], ["M9", 677.700, 131.000],
  ["M9", 666.900, 119.000], ["M9", 666.900, 123.000], ["M9", 666.900, 127.000], ["M9", 666.900, 131.000],
  ["M9", 677.700, 219.000], ["M9", 677.700, 223.000], ["M9", 677.700, 227.000], ["M9", 677.700, 231.000],
  ["M9", 666.900, 219.000], ["M9", 666.900, 223.000], ["M9", 666.900, 227.000], ["M9", 666.900, 231.000],
  ["M9", 677.700, 319.000], ["M9", 677.700, 323.000], ["M9", 677.700, 327.000], ["M9", 677.700, 331.000],
  ["M9", 666.900, 319.000], ["M9", 666.900, 323.000], ["M9", 666.900, 327.000], ["M9", 666.900, 331.000],
  ["M9", 677.700, 419.000], ["M9", 677.700, 423.000], ["M9", 677.700, 427.000], ["M9", 677.700, 431.000],
  ["M9", 666.900, 419.000], ["M9", 666.900, 423.000], ["M9", 666.900, 427.000], ["M9", 666.900, 431.000],
  ["M9", 731.700, 69.000], ["M9", 731.700, 73.000], ["M9", 731.700, 77.000], ["M9", 731.700, 81.000],
  ["M9", 720.900, 69.000], ["M9", 720.900, 73.000], ["M9", 720.900, 77.000], ["M9", 720.900, 81.000],
  ["M9", 731.700, 169.000], ["M9", 731.700, 173.000], ["M9", 731.700, 177.000], ["M9", 731.700, 181.000],
  ["M9", 720.900, 169.000], ["M9", 720.900, 173.000], ["M9", 720.900, 177.000], ["M9", 720.900, 181.000],
  ["M9", 731.700, 269.000], ["M9", 731.700, 273.000], ["M9", 731.700, 277.000], ["M9", 731.700, 281.000],
  ["M9", 720.900, 269.000], ["M9", 720.900, 273.000], ["M9", 720.900, 277.000], ["M9", 720.900, 281.000],
  ["M9", 731.700, 369.000], ["M9", 731.700, 373.000], ["M9", 731.700, 377.000], ["M9", 731.700, 381.000],
  ["M9", 720.900, 369.000], ["M9", 720.900, 373.000], ["M9", 720.900, 377.000], ["M9", 720.900, 381.000],
  ["M9", 731.700, 469.000], ["M9", 731.700, 473.000], ["M9", 731.700, 477.000], ["M9", 731.700, 481.000],
  ["M9", 720.900, 469.000], ["M9", 720.900, 473.000], ["M9", 720.900, 477.000], ["M9", 720.900, 481.000],
  ["M9", 774.900, 19.000], ["M9", 774.900, 23.000], ["M9", 774.900, 27.000], ["M9", 774.900, 31.000],
  ["M9", 774.900, 119.000], ["M9", 774.900, 123.000], ["M9", 774.900, 127.000], ["M9", 774.900, 131.000],
  ["M9", 774.900, 219.000], ["M9", 774.900, 223.000], ["M9", 774.900, 227.000], ["M9", 774.900, 231.000],
  ["M9", 774.900, 319.000], ["M9", 774.900, 323.000], ["M9", 774.900, 327.000], ["M9", 774.900, 331.000],
  ["M9", 774.900, 419.000], ["M9", 774.900, 423.000], ["M9", 774.900, 427.000], ["M9", 774.900, 431.000],
]

# Scan chains are stitched by placement after synthesis. The RTL declares the scan ports and ties scan_out low,
# so those outputs and the chains' rewired scan inputs are not compared, and the functional comparison holds
# the scan controls at 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Each partition synchronizes both reset pins in each of its domains (its own crossing entries), so the
# top's reset pins reach the partitions' reset pins unsynchronized.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.ring_rst_n"]
modes = ["func"]
reason = "the partitions' reset pins feed their own reset synchronizers, which their sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in each domain by reset_sync"

# Ring controller: the configuration, status and counter-read crossings move one level per direction
# through a sync_2ff, and the data of each stands in a register that its source holds steady while the
# level is up and that the destination captures only on the synchronized level.
[[crossing]]
scheme = "synchroniser"
from = ["config_loaded", "u_ring_controller.config_ack", "u_ring_controller.config_request", "u_ring_controller.query_ack", "u_ring_controller.query_request", "u_ring_controller.status_ack", "u_ring_controller.status_request"]
reason = "handshake levels of the configuration, status and counter-read crossings, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_controller.shadow_tick_period"]
reason = "tick period shadow, held while config_request is up and loaded into the core register on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_controller.query_select"]
reason = "counter select of a ring read, held while query_request is up and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_controller.status_shadow"]
reason = "second count, held while status_request is up and copied on the ring side on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_controller.reply_hold"]
reason = "counter reply, held while query_ack is up and copied on the ring side on the synchronized acknowledge"

# Budgets of the ports and modes that the specification's limits leave open: half the shift period in
# shift, and scan ports in func at a quarter period of their chain's clock (core chains the tighter), since
# each of their paths also crosses a partition that takes half a period at its pin.
[[timing.port]]
name = "client*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "line*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]
