include = "signoff/swag.limits.toml"
design = "design.json"

[vars]
slice = "build/swag_slice"

[[mode]]
name = "func"
sdc = ["constraints/swag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swag_shift.sdc"]

[files]
synth = "build/swag/1_synth.v"
def = "build/swag/6_final.def"
gds = "build/swag/6_final.gds"

[[macro]]
name = "swag_slice"
lef = "$slice/swag_slice.lef"
lib = { slow = "$slice/swag_slice_SS.lib", typical = "$slice/swag_slice_TT.lib", fast = "$slice/swag_slice_FF.lib" }
gds = "$slice/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops at the floorplan and are stitched with the slices' chains after global placement"

[power]
# bump feed points, written by flow/top/bump_sources.tcl from the floorplan
sources.VDD = [
  ["M9", 10.530, 18.605],
  ["M9", 15.930, 18.605],
  ["M9", 21.330, 18.605],
  ["M9", 10.530, 58.605],
  ["M9", 15.930, 58.605],
  ["M9", 21.330, 58.605],
  ["M9", 10.530, 98.605],
  ["M9", 15.930, 98.605],
  ["M9", 21.330, 98.605],
  ["M9", 10.530, 138.605],
  ["M9", 15.930, 138.605],
  ["M9", 21.330, 138.605],
  ["M9", 10.530, 178.605],
  ["M9", 15.930, 178.605],
  ["M9", 21.330, 178.605],
  ["M9", 10.530, 218.605],
  ["M9", 15.930, 218.605],
  ["M9", 21.330, 218.605],
  ["M9", 10.530, 258.605],
  ["M9", 15.930, 258.605],
  ["M9", 21.330, 258.605],
  ["M9", 10.530, 298.605],
  ["M9", 15.930, 298.605],
  ["M9", 21.330, 298.605],
  ["M9", 10.530, 338.605],
  ["M9", 15.930, 338.605],
  ["M9", 21.330, 338.605],
  ["M9", 53.730, 18.605],
  ["M9", 59.130, 18.605],
  ["M9", 64.530, 18.605],
  ["M9", 53.730, 58.605],
  ["M9", 59.130, 58.605],
  ["M9", 64.530, 58.605],
  ["M9", 53.730, 98.605],
  ["M9", 59.130, 98.605],
  ["M9", 64.530, 98.605],
  ["M9", 53.730, 138.605],
  ["M9", 59.130, 138.605],
  ["M9", 64.530, 138.605],
  ["M9", 53.730, 178.605],
  ["M9", 59.130, 178.605],
  ["M9", 64.530, 178.605],
  ["M9", 53.730, 218.605],
  ["M9", 59.130, 218.605],
  ["M9", 64.530, 218.605],
  ["M9", 53.730, 258.605],
  ["M9", 59.130, 258.605],
  ["M9", 64.530, 258.605],
  ["M9", 53.730, 298.605],
  ["M9", 59.130, 298.605],
  ["M9", 64.530, 298.605],
  ["M9", 53.730, 338.605],
  ["M9", 59.130, 338.605],
  ["M9", 64.530, 338.605],
  ["M9", 91.530, 18.605],
  ["M9", 96.930, 18.605],
  ["M9", 102.330, 18.605],
  ["M9", 91.530, 58.605],
  ["M9", 96.930, 58.605],
  ["M9", 102.330, 58.605],
  ["M9", 91.530, 98.605],
  ["M9", 96.930, 98.605],
  ["M9", 102.330, 98.605],
  ["M9", 91.530, 138.605],
  ["M9", 96.930, 138.605],
  ["M9", 102.330, 138.605],
  ["M9", 91.530, 178.605],
  ["M9", 96.930, 178.605],
  ["M9", 102.330, 178.605],
  ["M9", 91.530, 218.605],
  ["M9", 96.930, 218.605],
  ["M9", 102.330, 218.605],
  ["M9", 91.530, 258.605],
  ["M9", 96.930, 258.605],
  ["M9", 102.330, 258.605],
  ["M9", 91.530, 298.605],
  ["M9", 96.930, 298.605],
  ["M9", 102.330, 298.605],
  ["M9", 91.530, 338.605],
  ["M9", 96.930, 338.605],
  ["M9", 102.330, 338.605],
  ["M9", 129.330, 18.605],
  ["M9", 134.730, 18.605],
  ["M9", 140.130, 18.605],
  ["M9", 129.330, 58.605],
  ["M9", 134.730, 58.605],
  ["M9", 140.130, 58.605],
  ["M9", 129.330, 98.605],
  ["M9", 134.730, 98.605],
  ["M9", 140.130, 98.605],
  ["M9", 129.330, 138.605],
  ["M9", 134.730, 138.605],
  ["M9", 140.130, 138.605],
  ["M9", 129.330, 178.605],
  ["M9", 134.730, 178.605],
  ["M9", 140.130, 178.605],
  ["M9", 129.330, 218.605],
  ["M9", 134.730, 218.605],
  ["M9", 140.130, 218.605],
  ["M9", 129.330, 258.605],
  ["M9", 134.730, 258.605],
  ["M9", 140.130, 258.605],
  ["M9", 129.330, 298.605],
  ["M9", 134.730, 298.605],
  ["M9", 140.130, 298.605],
  ["M9", 129.330, 338.605],
  ["M9", 134.730, 338.605],
  ["M9", 140.130, 338.605],
  ["M9", 172.530, 18.605],
  ["M9", 177.930, 18.605],
  ["M9", 183.330, 18.605],
  ["M9", 172.530, 58.605],
  ["M9", 177.930, 58.605],
  ["M9", 183.330, 58.605],
  ["M9", 172.530, 98.605],
  ["M9", 177.930, 98.605],
  ["M9", 183.330, 98.605],
  ["M9", 172.530, 138.605],
  ["M9", 177.930, 138.605],
  ["M9", 183.330, 138.605],
  ["M9", 172.530, 178.605],
  ["M9", 177.930, 178.605],
  ["M9", 183.330, 178.605],
  ["M9", 172.530, 218.605],
  ["M9", 177.930, 218.605],
  ["M9", 183.330, 218.605],
  ["M9", 172.530, 258.605],
  ["M9", 177.930, 258.605],
  ["M9", 183.330, 258.605],
  ["M9", 172.530, 298.605],
  ["M9", 177.930, 298.605],
  ["M9", 183.330, 298.605],
  ["M9", 172.530, 338.605],
  ["M9", 177.930, 338.605],
  ["M9", 183.330, 338.605],
  ["M9", 210.330, 18.605],
  ["M9", 215.730, 18.605],
  ["M9", 221.130, 18.605],
  ["M9", 210.330, 58.605],
  ["M9", 215.730, 58.605],
  ["M9", 221.130, 58.605],
  ["M9", 210.330, 98.605],
  ["M9", 215.730, 98.605],
  ["M9", 221.130, 98.605],
  ["M9", 210.330, 138.605],
  ["M9", 215.730, 138.605],
  ["M9", 221.130, 138.605],
  ["M9", 210.330, 178.605],
  ["M9", 215.730, 178.605],
  ["M9", 221.130, 178.605],
  ["M9", 210.330, 218.605],
  ["M9", 215.730, 218.605],
  ["M9", 221.130, 218.605],
  ["M9", 210.330, 258.605],
  ["M9", 215.730, 258.605],
  ["M9", 221.130, 258.605],
  ["M9", 210.330, 298.605],
  ["M9", 215.730, 298.605],
  ["M9", 221.130, 298.605],
  ["M9", 210.330, 338.605],
  ["M9", 215.730, 338.605],
  ["M9", 221.130, 338.605],
  ["M9", 253.530, 18.605],
  ["M9", 258.930, 18.605],
  ["M9", 264.330, 18.605],
  ["M9", 253.530, 58.605],
  ["M9", 258.930, 58.605],
  ["M9", 264.330, 58.605],
  ["M9", 253.530, 98.605],
  ["M9", 258.930, 98.605],
  ["M9", 264.330, 98.605],
  ["M9", 253.530, 138.605],
  ["M9", 258.930, 138.605],
  ["M9", 264.330, 138.605],
  ["M9", 253.530, 178.605],
  ["M9", 258.930, 178.605],
  ["M9", 264.330, 178.605],
  ["M9", 253.530, 218.605],
  ["M9", 258.930, 218.605],
  ["M9", 264.330, 218.605],
  ["M9", 253.530, 258.605],
  ["M9", 258.930, 258.605],
  ["M9", 264.330, 258.605],
  ["M9", 253.530, 298.605],
  ["M9", 258.930, 298.605],
  ["M9", 264.330, 298.605],
  ["M9", 253.530, 338.605],
  ["M9", 258.930, 338.605],
  ["M9", 264.330, 338.605],
  ["M9", 291.330, 18.605],
  ["M9", 296.730, 18.605],
  ["M9", 302.130, 18.605],
  ["M9", 291.330, 58.605],
  ["M9", 296.730, 58.605],
  ["M9", 302.130, 58.605],
  ["M9", 291.330, 98.605],
  ["M9", 296.730, 98.605],
  ["M9", 302.130, 98.605],
  ["M9", 291.330, 138.605],
  ["M9", 296.730, 138.605],
  ["M9", 302.130, 138.605],
  ["M9", 291.330, 178.605],
  ["M9", 296.730, 178.605],
  ["M9", 302.130, 178.605],
  ["M9", 291.330, 218.605],
  ["M9", 296.730, 218.605],
  ["M9", 302.130, 218.605],
  ["M9", 291.330, 258.605],
  ["M9", 296.730, 258.605],
  ["M9", 302.130, 258.605],
  ["M9", 291.330, 298.605],
  ["M9", 296.730, 298.605],
  ["M9", 302.130, 298.605],
  ["M9", 291.330, 338.605],
  ["M9", 296.730, 338.605],
  ["M9", 302.130, 338.605],
  ["M9", 334.530, 18.605],
  ["M9", 339.930, 18.605],
  ["M9", 334.530, 58.605],
  ["M9", 339.930, 58.605],
  ["M9", 334.530, 98.605],
  ["M9", 339.930, 98.605],
  ["M9", 334.530, 138.605],
  ["M9", 339.930, 138.605],
  ["M9", 334.530, 178.605],
  ["M9", 339.930, 178.605],
  ["M9", 334.530, 218.605],
  ["M9", 339.930, 218.605],
  ["M9", 334.530, 258.605],
  ["M9", 339.930, 258.605],
  ["M9", 334.530, 298.605],
  ["M9", 339.930, 298.605],
  ["M9", 334.530, 338.605],
  ["M9", 339.930, 338.605],
  ["M9", 372.330, 18.605],
  ["M9", 377.730, 18.605],
  ["M9", 383.130, 18.605],
  ["M9", 372.330, 58.605],
  ["M9", 377.730, 58.605],
  ["M9", 383.130, 58.605],
  ["M9", 372.330, 98.605],
  ["M9", 377.730, 98.605],
  ["M9", 383.130, 98.605],
  ["M9", 372.330, 138.605],
  ["M9", 377.730, 138.605],
  ["M9", 383.130, 138.605],
  ["M9", 372.330, 178.605],
  ["M9", 377.730, 178.605],
  ["M9", 383.130, 178.605],
  ["M9", 372.330, 218.605],
  ["M9", 377.730, 218.605],
  ["M9", 383.130, 218.605],
  ["M9", 372.330, 258.605],
  ["M9", 377.730, 258.605],
  ["M9", 383.130, 258.605],
  ["M9", 372.330, 298.605],
  ["M9", 377.730, 298.605],
  ["M9", 383.130, 298.605],
  ["M9", 372.330, 338.605],
  ["M9", 377.730, 338.605],
  ["M9", 383.130, 338.605],
  ["M9", 410.130, 18.605],
  ["M9", 415.530, 18.605],
  ["M9", 420.930, 18.605],
  ["M9", 410.130, 58.605],
  ["M9", 415.530, 58.605],
  ["M9", 420.930, 58.605],
  ["M9", 410.130, 98.605],
  ["M9", 415.530, 98.605],
  ["M9", 420.930, 98.605],
  ["M9", 410.130, 138.605],
  ["M9", 415.530, 138.605],
  ["M9", 420.930, 138.605],
  ["M9", 410.130, 178.605],
  ["M9", 415.530, 178.605],
  ["M9", 420.930, 178.605],
  ["M9", 410.130, 218.605],
  ["M9", 415.530, 218.605],
  ["M9", 420.930, 218.605],
  ["M9", 410.130, 258.605],
  ["M9", 415.530, 258.605],
  ["M9", 420.930, 258.605],
  ["M9", 410.130, 298.605],
  ["M9", 415.530, 298.605],
  ["M9", 420.930, 298.605],
  ["M9", 410.130, 338.605],
  ["M9", 415.530, 338.605],
  ["M9", 420.930, 338.605],
  ["M9", 453.330, 18.605],
  ["M9", 458.730, 18.605],
  ["M9", 464.130, 18.605],
  ["M9", 453.330, 58.605],
  ["M9", 458.730, 58.605],
  ["M9", 464.130, 58.605],
  ["M9", 453.330, 98.605],
  ["M9", 458.730, 98.605],
  ["M9", 464.130, 98.605],
  ["M9", 453.330, 138.605],
  ["M9", 458.730, 138.605],
  ["M9", 464.130, 138.605],
  ["M9", 453.330, 178.605],
  ["M9", 458.730, 178.605],
  ["M9", 464.130, 178.605],
  ["M9", 453.330, 218.605],
  ["M9", 458.730, 218.605],
  ["M9", 464.130, 218.605],
  ["M9", 453.330, 258.605],
  ["M9", 458.730, 258.605],
  ["M9", 464.130, 258.605],
  ["M9", 453.330, 298.605],
  ["M9", 458.730, 298.605],
  ["M9", 464.130, 298.605],
  ["M9", 453.330, 338.605],
  ["M9", 458.730, 338.605],
  ["M9", 464.130, 338.605],
  ["M9", 491.130, 18.605],
  ["M9", 496.530, 18.605],
  ["M9", 501.930, 18.605],
  ["M9", 491.130, 58.605],
  ["M9", 496.530, 58.605],
  ["M9", 501.930, 58.605],
  ["M9", 491.130, 98.605],
  ["M9", 496.530, 98.605],
  ["M9", 501.930, 98.605],
  ["M9", 491.130, 138.605],
  ["M9", 496.530, 138.605],
  ["M9", 501.930, 138.605],
  ["M9", 491.130, 178.605],
  ["M9", 496.530, 178.605],
  ["M9", 501.930, 178.605],
  ["M9", 491.130, 218.605],
  ["M9", 496.530, 218.605],
  ["M9", 501.930, 218.605],
  ["M9", 491.130, 258.605],
  ["M9", 496.530, 258.605],
  ["M9", 501.930, 258.605],
  ["M9", 491.130, 298.605],
  ["M9", 496.530, 298.605],
  ["M9", 501.930, 298.605],
  ["M9", 491.130, 338.605],
  ["M9", 496.530, 338.605],
  ["M9", 501.930, 338.605],
  ["M9", 534.330, 18.605],
  ["M9", 539.730, 18.605],
  ["M9", 545.130, 18.605],
  ["M9", 534.330, 58.605],
  ["M9", 539.730, 58.605],
  ["M9", 545.130, 58.605],
  ["M9", 534.330, 98.605],
  ["M9", 539.730, 98.605],
  ["M9", 545.130, 98.605],
  ["M9", 534.330, 138.605],
  ["M9", 539.730, 138.605],
  ["M9", 545.130, 138.605],
  ["M9", 534.330, 178.605],
  ["M9", 539.730, 178.605],
  ["M9", 545.130, 178.605],
  ["M9", 534.330, 218.605],
  ["M9", 539.730, 218.605],
  ["M9", 545.130, 218.605],
  ["M9", 534.330, 258.605],
  ["M9", 539.730, 258.605],
  ["M9", 545.130, 258.605],
  ["M9", 534.330, 298.605],
  ["M9", 539.730, 298.605],
  ["M9", 545.130, 298.605],
  ["M9", 534.330, 338.605],
  ["M9", 539.730, 338.605],
  ["M9", 545.130, 338.605],
  ["M9", 572.130, 18.605],
  ["M9", 577.530, 18.605],
  ["M9", 582.930, 18.605],
  ["M9", 572.130, 58.605],
  ["M9", 577.530, 58.605],
  ["M9", 582.930, 58.605],
  ["M9", 572.130, 98.605],
  ["M9", 577.530, 98.605],
  ["M9", 582.930, 98.605],
  ["M9", 572.130, 138.605],
  ["M9", 577.530, 138.605],
  ["M9", 582.930, 138.605],
  ["M9", 572.130, 178.605],
  ["M9", 577.530, 178.605],
  ["M9", 582.930, 178.605],
  ["M9", 572.130, 218.605],
  ["M9", 577.530, 218.605],
  ["M9", 582.930, 218.605],
  ["M9", 572.130, 258.605],
  ["M9", 577.530, 258.605],
  ["M9", 582.930, 258.605],
  ["M9", 572.130, 298.605],
  ["M9", 577.530, 298.605],
  ["M9", 582.930, 298.605],
  ["M9", 572.130, 338.605],
  ["M9", 577.530, 338.605],
  ["M9", 582.930, 338.605],
  ["M9", 609.930, 18.605],
  ["M9", 615.330, 18.605],
  ["M9", 620.730, 18.605],
  ["M9", 609.930, 58.605],
  ["M9", 615.330, 58.605],
  ["M9", 620.730, 58.605],
  ["M9", 609.930, 98.605],
  ["M9", 615.330, 98.605],
  ["M9", 620.730, 98.605],
  ["M9", 609.930, 138.605],
  ["M9", 615.330, 138.605],
  ["M9", 620.730, 138.605],
  ["M9", 609.930, 178.605],
  ["M9", 615.330, 178.605],
  ["M9", 620.730, 178.605],
  ["M9", 609.930, 218.605],
  ["M9", 615.330, 218.605],
  ["M9", 620.730, 218.605],
  ["M9", 609.930, 258.605],
  ["M9", 615.330, 258.605],
  ["M9", 620.730, 258.605],
  ["M9", 609.930, 298.605],
  ["M9", 615.330, 298.605],
  ["M9", 620.730, 298.605],
  ["M9", 609.930, 338.605],
  ["M9", 615.330, 338.605],
  ["M9", 620.730, 338.605],
  ["M9", 653.130, 18.605],
  ["M9", 658.530, 18.605],
  ["M9", 663.930, 18.605],
  ["M9", 653.130, 58.605],
  ["M9", 658.530, 58.605],
  ["M9", 663.930, 58.605],
  ["M9", 653.130, 98.605],
  ["M9", 658.530, 98.605],
  ["M9", 663.930, 98.605],
  ["M9", 653.130, 138.605],
  ["M9", 658.530, 138.605],
  ["M9", 663.930, 138.605],
  ["M9", 653.130, 178.605],
  ["M9", 658.530, 178.605],
  ["M9", 663.930, 178.605],
  ["M9", 653.130, 218.605],
  ["M9", 658.530, 218.605],
  ["M9", 663.930, 218.605],
  ["M9", 653.130, 258.605],
  ["M9", 658.530, 258.605],
  ["M9", 663.930, 258.605],
  ["M9", 653.130, 298.605],
  ["M9", 658.530, 298.605],
  ["M9", 663.930, 298.605],
  ["M9", 653.130, 338.605],
  ["M9", 658.530, 338.605],
  ["M9", 663.930, 338.605],
  ["M9", 690.930, 18.605],
  ["M9", 696.330, 18.605],
  ["M9", 701.730, 18.605],
  ["M9", 690.930, 58.605],
  ["M9", 696.330, 58.605],
  ["M9", 701.730, 58.605],
  ["M9", 690.930, 98.605],
  ["M9", 696.330, 98.605],
  ["M9", 701.730, 98.605],
  ["M9", 690.930, 138.605],
  ["M9", 696.330, 138.605],
  ["M9", 701.730, 138.605],
  ["M9", 690.930, 178.605],
  ["M9", 696.330, 178.605],
  ["M9", 701.730, 178.605],
  ["M9", 690.930, 218.605],
  ["M9", 696.330, 218.605],
  ["M9", 701.730, 218.605],
  ["M9", 690.930, 258.605],
  ["M9", 696.330, 258.605],
  ["M9", 701.730, 258.605],
  ["M9", 690.930, 298.605],
  ["M9", 696.330, 298.605],
  ["M9", 701.730, 298.605],
  ["M9", 690.930, 338.605],
  ["M9", 696.330, 338.605],
  ["M9", 701.730, 338.605],
]
sources.VSS = [
  ["M9", 29.430, 38.605],
  ["M9", 34.830, 38.605],
  ["M9", 40.230, 38.605],
  ["M9", 29.430, 78.605],
  ["M9", 34.830, 78.605],
  ["M9", 40.230, 78.605],
  ["M9", 29.430, 118.605],
  ["M9", 34.830, 118.605],
  ["M9", 40.230, 118.605],
  ["M9", 29.430, 158.605],
  ["M9", 34.830, 158.605],
  ["M9", 40.230, 158.605],
  ["M9", 29.430, 198.605],
  ["M9", 34.830, 198.605],
  ["M9", 40.230, 198.605],
  ["M9", 29.430, 238.605],
  ["M9", 34.830, 238.605],
  ["M9", 40.230, 238.605],
  ["M9", 29.430, 278.605],
  ["M9", 34.830, 278.605],
  ["M9", 40.230, 278.605],
  ["M9", 29.430, 318.605],
  ["M9", 34.830, 318.605],
  ["M9", 40.230, 318.605],
  ["M9", 72.630, 38.605],
  ["M9", 78.030, 38.605],
  ["M9", 83.430, 38.605],
  ["M9", 72.630, 78.605],
  ["M9", 78.030, 78.605],
  ["M9", 83.430, 78.605],
  ["M9", 72.630, 118.605],
  ["M9", 78.030, 118.605],
  ["M9", 83.430, 118.605],
  ["M9", 72.630, 158.605],
  ["M9", 78.030, 158.605],
  ["M9", 83.430, 158.605],
  ["M9", 72.630, 198.605],
  ["M9", 78.030, 198.605],
  ["M9", 83.430, 198.605],
  ["M9", 72.630, 238.605],
  ["M9", 78.030, 238.605],
  ["M9", 83.430, 238.605],
  ["M9", 72.630, 278.605],
  ["M9", 78.030, 278.605],
  ["M9", 83.430, 278.605],
  ["M9", 72.630, 318.605],
  ["M9", 78.030, 318.605],
  ["M9", 83.430, 318.605],
  ["M9", 110.430, 38.605],
  ["M9", 115.830, 38.605],
  ["M9", 121.230, 38.605],
  ["M9", 110.430, 78.605],
  ["M9", 115.830, 78.605],
  ["M9", 121.230, 78.605],
  ["M9", 110.430, 118.605],
  ["M9", 115.830, 118.605],
  ["M9", 121.230, 118.605],
  ["M9", 110.430, 158.605],
  ["M9", 115.830, 158.605],
  ["M9", 121.230, 158.605],
  ["M9", 110.430, 198.605],
  ["M9", 115.830, 198.605],
  ["M9", 121.230, 198.605],
  ["M9", 110.430, 238.605],
  ["M9", 115.830, 238.605],
  ["M9", 121.230, 238.605],
  ["M9", 110.430, 278.605],
  ["M9", 115.830, 278.605],
  ["M9", 121.230, 278.605],
  ["M9", 110.430, 318.605],
  ["M9", 115.830, 318.605],
  ["M9", 121.230, 318.605],
  ["M9", 153.630, 38.605],
  ["M9", 159.030, 38.605],
  ["M9", 164.430, 38.605],
  ["M9", 153.630, 78.605],
  ["M9", 159.030, 78.605],
  ["M9", 164.430, 78.605],
  ["M9", 153.630, 118.605],
  ["M9", 159.030, 118.605],
  ["M9", 164.430, 118.605],
  ["M9", 153.630, 158.605],
  ["M9", 159.030, 158.605],
  ["M9", 164.430, 158.605],
  ["M9", 153.630, 198.605],
  ["M9", 159.030, 198.605],
  ["M9", 164.430, 198.605],
  ["M9", 153.630, 238.605],
  ["M9", 159.030, 238.605],
  ["M9", 164.430, 238.605],
  ["M9", 153.630, 278.605],
  ["M9", 159.030, 278.605],
  ["M9", 164.430, 278.605],
  ["M9", 153.630, 318.605],
  ["M9", 159.030, 318.605],
  ["M9", 164.430, 318.605],
  ["M9", 191.430, 38.605],
  ["M9", 196.830, 38.605],
  ["M9", 202.230, 38.605],
  ["M9", 191.430, 78.605],
  ["M9", 196.830, 78.605],
  ["M9", 202.230, 78.605],
  ["M9", 191.430, 118.605],
  ["M9", 196.830, 118.605],
  ["M9", 202.230, 118.605],
  ["M9", 191.430, 158.605],
  ["M9", 196.830, 158.605],
  ["M9", 202.230, 158.605],
  ["M9", 191.430, 198.605],
  ["M9", 196.830, 198.605],
  ["M9", 202.230, 198.605],
  ["M9", 191.430, 238.605],
  ["M9", 196.830, 238.605],
  ["M9", 202.230, 238.605],
  ["M9", 191.430, 278.605],
  ["M9", 196.830, 278.605],
  ["M9", 202.230, 278.605],
  ["M9", 191.430, 318.605],
  ["M9", 196.830, 318.605],
  ["M9", 202.230, 318.605],
  ["M9", 229.230, 38.605],
  ["M9", 234.630, 38.605],
  ["M9", 240.030, 38.605],
  ["M9", 229.230, 78.605],
  ["M9", 234.630, 78.605],
  ["M9", 240.030, 78.605],
  ["M9", 229.230, 118.605],
  ["M9", 234.630, 118.605],
  ["M9", 240.030, 118.605],
  ["M9", 229.230, 158.605],
  ["M9", 234.630, 158.605],
  ["M9", 240.030, 158.605],
  ["M9", 229.230, 198.605],
  ["M9", 234.630, 198.605],
  ["M9", 240.030, 198.605],
  ["M9", 229.230, 238.605],
  ["M9", 234.630, 238.605],
  ["M9", 240.030, 238.605],
  ["M9", 229.230, 278.605],
  ["M9", 234.630, 278.605],
  ["M9", 240.030, 278.605],
  ["M9", 229.230, 318.605],
  ["M9", 234.630, 318.605],
  ["M9", 240.030, 318.605],
  ["M9", 272.430, 38.605],
  ["M9", 277.830, 38.605],
  ["M9", 283.230, 38.605],
  ["M9", 272.430, 78.605],
  ["M9", 277.830, 78.605],
  ["M9", 283.230, 78.605],
  ["M9", 272.430, 118.605],
  ["M9", 277.830, 118.605],
  ["M9", 283.230, 118.605],
  ["M9", 272.430, 158.605],
  ["M9", 277.830, 158.605],
  ["M9", 283.230, 158.605],
  ["M9", 272.430, 198.605],
  ["M9", 277.830, 198.605],
  ["M9", 283.230, 198.605],
  ["M9", 272.430, 238.605],
  ["M9", 277.830, 238.605],
  ["M9", 283.230, 238.605],
  ["M9", 272.430, 278.605],
  ["M9", 277.830, 278.605],
  ["M9", 283.230, 278.605],
  ["M9", 272.430, 318.605],
  ["M9", 277.830, 318.605],
  ["M9", 283.230, 318.605],
  ["M9", 310.230, 38.605],
  ["M9", 315.630, 38.605],
  ["M9", 321.030, 38.605],
  ["M9", 310.230, 78.605],
  ["M9", 315.630, 78.605],
  ["M9", 321.030, 78.605],
  ["M9", 310.230, 118.605],
  ["M9", 315.630, 118.605],
  ["M9", 321.030, 118.605],
  ["M9", 310.230, 158.605],
  ["M9", 315.630, 158.605],
  ["M9", 321.030, 158.605],
  ["M9", 310.230, 198.605],
  ["M9", 315.630, 198.605],
  ["M9", 321.030, 198.605],
  ["M9", 310.230, 238.605],
  ["M9", 315.630, 238.605],
  ["M9", 321.030, 238.605],
  ["M9", 310.230, 278.605],
  ["M9", 315.630, 278.605],
  ["M9", 321.030, 278.605],
  ["M9", 310.230, 318.605],
  ["M9", 315.630, 318.605],
  ["M9", 321.030, 318.605],
  ["M9", 353.430, 38.605],
  ["M9", 358.830, 38.605],
  ["M9", 364.230, 38.605],
  ["M9", 353.430, 78.605],
  ["M9", 358.830, 78.605],
  ["M9", 364.230, 78.605],
  ["M9", 353.430, 118.605],
  ["M9", 358.830, 118.605],
  ["M9", 364.230, 118.605],
  ["M9", 353.430, 158.605],
  ["M9", 358.830, 158.605],
  ["M9", 364.230, 158.605],
  ["M9", 353.430, 198.605],
  ["M9", 358.830, 198.605],
  ["M9", 364.230, 198.605],
  ["M9", 353.430, 238.605],
  ["M9", 358.830, 238.605],
  ["M9", 364.230, 238.605],
  ["M9", 353.430, 278.605],
  ["M9", 358.830, 278.605],
  ["M9", 364.230, 278.605],
  ["M9", 353.430, 318.605],
  ["M9", 358.830, 318.605],
  ["M9", 364.230, 318.605],
  ["M9", 391.230, 38.605],
  ["M9", 396.630, 38.605],
  ["M9", 402.030, 38.605],
  ["M9", 391.230, 78.605],
  ["M9", 396.630, 78.605],
  ["M9", 402.030, 78.605],
  ["M9", 391.230, 118.605],
  ["M9", 396.630, 118.605],
  ["M9", 402.030, 118.605],
  ["M9", 391.230, 158.605],
  ["M9", 396.630, 158.605],
  ["M9", 402.030, 158.605],
  ["M9", 391.230, 198.605],
  ["M9", 396.630, 198.605],
  ["M9", 402.030, 198.605],
  ["M9", 391.230, 238.605],
  ["M9", 396.630, 238.605],
  ["M9", 402.030, 238.605],
  ["M9", 391.230, 278.605],
  ["M9", 396.630, 278.605],
  ["M9", 402.030, 278.605],
  ["M9", 391.230, 318.605],
  ["M9", 396.630, 318.605],
  ["M9", 402.030, 318.605],
  ["M9", 434.430, 38.605],
  ["M9", 439.830, 38.605],
  ["M9", 434.430, 78.605],
  ["M9", 439.830, 78.605],
  ["M9", 434.430, 118.605],
  ["M9", 439.830, 118.605],
  ["M9", 434.430, 158.605],
  ["M9", 439.830, 158.605],
  ["M9", 434.430, 198.605],
  ["M9", 439.830, 198.605],
  ["M9", 434.430, 238.605],
  ["M9", 439.830, 238.605],
  ["M9", 434.430, 278.605],
  ["M9", 439.830, 278.605],
  ["M9", 434.430, 318.605],
  ["M9", 439.830, 318.605],
  ["M9", 472.230, 38.605],
  ["M9", 477.630, 38.605],
  ["M9", 483.030, 38.605],
  ["M9", 472.230, 78.605],
  ["M9", 477.630, 78.605],
  ["M9", 483.030, 78.605],
  ["M9", 472.230, 118.605],
  ["M9", 477.630, 118.605],
  ["M9", 483.030, 118.605],
  ["M9", 472.230, 158.605],
  ["M9", 477.630, 158.605],
  ["M9", 483.030, 158.605],
  ["M9", 472.230, 198.605],
  ["M9", 477.630, 198.605],
  ["M9", 483.030, 198.605],
  ["M9", 472.230, 238.605],
  ["M9", 477.630, 238.605],
  ["M9", 483.030, 238.605],
  ["M9", 472.230, 278.605],
  ["M9", 477.630, 278.605],
  ["M9", 483.030, 278.605],
  ["M9", 472.230, 318.605],
  ["M9", 477.630, 318.605],
  ["M9", 483.030, 318.605],
  ["M9", 510.030, 38.605],
  ["M9", 515.430, 38.605],
  ["M9", 520.830, 38.605],
  ["M9", 510.030, 78.605],
  ["M9", 515.430, 78.605],
  ["M9", 520.830, 78.605],
  ["M9", 510.030, 118.605],
  ["M9", 515.430, 118.605],
  ["M9", 520.830, 118.605],
  ["M9", 510.030, 158.605],
  ["M9", 515.430, 158.605],
  ["M9", 520.830, 158.605],
  ["M9", 510.030, 198.605],
  ["M9", 515.430, 198.605],
  ["M9", 520.830, 198.605],
  ["M9", 510.030, 238.605],
  ["M9", 515.430, 238.605],
  ["M9", 520.830, 238.605],
  ["M9", 510.030, 278.605],
  ["M9", 515.430, 278.605],
  ["M9", 520.830, 278.605],
  ["M9", 510.030, 318.605],
  ["M9", 515.430, 318.605],
  ["M9", 520.830, 318.605],
  ["M9", 553.230, 38.605],
  ["M9", 558.630, 38.605],
  ["M9", 564.030, 38.605],
  ["M9", 553.230, 78.605],
  ["M9", 558.630, 78.605],
  ["M9", 564.030, 78.605],
  ["M9", 553.230, 118.605],
  ["M9", 558.630, 118.605],
  ["M9", 564.030, 118.605],
  ["M9", 553.230, 158.605],
  ["M9", 558.630, 158.605],
  ["M9", 564.030, 158.605],
  ["M9", 553.230, 198.605],
  ["M9", 558.630, 198.605],
  ["M9", 564.030, 198.605],
  ["M9", 553.230, 238.605],
  ["M9", 558.630, 238.605],
  ["M9", 564.030, 238.605],
  ["M9", 553.230, 278.605],
  ["M9", 558.630, 278.605],
  ["M9", 564.030, 278.605],
  ["M9", 553.230, 318.605],
  ["M9", 558.630, 318.605],
  ["M9", 564.030, 318.605],
  ["M9", 591.030, 38.605],
  ["M9", 596.430, 38.605],
  ["M9", 601.830, 38.605],
  ["M9", 591.030, 78.605],
  ["M9", 596.430, 78.605],
  ["M9", 601.830, 78.605],
  ["M9", 591.030, 118.605],
  ["M9", 596.430, 118.605],
  ["M9", 601.830, 118.605],
  ["M9", 591.030, 158.605],
  ["M9", 596.430, 158.605],
  ["M9", 601.830, 158.605],
  ["M9", 591.030, 198.605],
  ["M9", 596.430, 198.605],
  ["M9", 601.830, 198.605],
  ["M9", 591.030, 238.605],
  ["M9", 596.430, 238.605],
  ["M9", 601.830, 238.605],
  ["M9", 591.030, 278.605],
  ["M9", 596.430, 278.605],
  ["M9", 601.830, 278.605],
  ["M9", 591.030, 318.605],
  ["M9", 596.430, 318.605],
  ["M9", 601.830, 318.605],
  ["M9", 634.230, 38.605],
  ["M9", 639.630, 38.605],
  ["M9", 645.030, 38.605],
  ["M9", 634.230, 78.605],
  ["M9", 639.630, 78.605],
  ["M9", 645.030, 78.605],
  ["M9", 634.230, 118.605],
  ["M9", 639.630, 118.605],
  ["M9", 645.030, 118.605],
  ["M9", 634.230, 158.605],
  ["M9", 639.630, 158.605],
  ["M9", 645.030, 158.605],
  ["M9", 634.230, 198.605],
  ["M9", 639.630, 198.605],
  ["M9", 645.030, 198.605],
  ["M9", 634.230, 238.605],
  ["M9", 639.630, 238.605],
  ["M9", 645.030, 238.605],
  ["M9", 634.230, 278.605],
  ["M9", 639.630, 278.605],
  ["M9", 645.030, 278.605],
  ["M9", 634.230, 318.605],
  ["M9", 639.630, 318.605],
  ["M9", 645.030, 318.605],
  ["M9", 672.030, 38.605],
  ["M9", 677.430, 38.605],
  ["M9", 682.830, 38.605],
  ["M9", 672.030, 78.605],
  ["M9", 677.430, 78.605],
  ["M9", 682.830, 78.605],
  ["M9", 672.030, 118.605],
  ["M9", 677.430, 118.605],
  ["M9", 682.830, 118.605],
  ["M9", 672.030, 158.605],
  ["M9", 677.430, 158.605],
  ["M9", 682.830, 158.605],
  ["M9", 672.030, 198.605],
  ["M9", 677.430, 198.605],
  ["M9", 682.830, 198.605],
  ["M9", 672.030, 238.605],
  ["M9", 677.430, 238.605],
  ["M9", 682.830, 238.605],
  ["M9", 672.030, 278.605],
  ["M9", 677.430, 278.605],
  ["M9", 682.830, 278.605],
  ["M9", 672.030, 318.605],
  ["M9", 677.430, 318.605],
  ["M9", 682.830, 318.605],
]
