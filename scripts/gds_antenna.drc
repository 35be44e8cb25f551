# Antenna ratios of a streamed layout, read flat across macro edges
#
# klayout -b -r scripts/gds_antenna.drc -rd input=GDS -rd topcell=CELL -rd report=FILE.lyrdb -rd summary=FILE.txt [-rd threads=N]
#
# The sign-off antenna check reads the routed database, where a macro is an
# abstract: the wires inside it and the metal at which its driver joins a
# pin are not there. This check reads the layout itself, with every macro's
# drawn metal, gates and diffusion, and follows the technology LEF of the
# kit's cells: each metal's side area (perimeter times thickness) over the
# gate area of the piece that the layers up to that metal join, against
# ANTENNADIFFSIDEAREARATIO PWL ( ( 0 400 ) ( 0.0125 400 ) ( 0.0225 2609 )
# ( 22.5 11600 ) ) on met1 to met5. A diffusion counts only once a metal up
# to the one checked joins it. The PWL is 400 without diffusion and
# 2600 + 400 A from A = 0.0225 um2 up, so two checks cover it exactly there:
# a piece with no diffusion against 400, and every piece against 2600 plus
# 400 times its diffusion area. A piece with under 0.0225 um2 of diffusion
# is judged by the second alone, which is more lenient than the PWL; the
# kit's cells drain no output with less than 0.2756 um2.
#
# Not checked: li1 (whose PWL starts at 75), the via layers' area ratios,
# and the cumulative ratios, which the technology LEF does not set.

# Refuse a run without its names
{ "input" => $input, "topcell" => $topcell, "report" => $report, "summary" => $summary }.each do |name, value|
  raise "gds_antenna: -rd #{name}=... is missing" if value.nil? || value.empty?
end
raise "gds_antenna: #{$input} is missing" unless File.file?($input)

source($input, $topcell)
report("Antenna ratios of #{$topcell}, by scripts/gds_antenna.drc", $report)
deep
threads(($threads || "4").to_i)

# Drawn layers of the kit, with the pin shapes that the flow streams on datatype 16
poly = input(66, 20)
diff = input(65, 20)
licon = input(66, 44)
li1 = input(67, 20) + input(67, 16)
mcon = input(67, 44)
metals = [
  ["met1", input(68, 20) + input(68, 16), 0.35, nil],
  ["met2", input(69, 20) + input(69, 16), 0.35, input(68, 44)],
  ["met3", input(70, 20) + input(70, 16), 0.8, input(69, 44)],
  ["met4", input(71, 20) + input(71, 16), 0.8, input(70, 44)],
  ["met5", input(72, 20) + input(72, 16), 1.2, input(71, 44)],
]
gate = poly & diff
drain = diff - poly

# Join gates, diffusion and li1
connect(gate, poly)
connect(poly, licon)
connect(drain, licon)
connect(licon, li1)
connect(li1, mcon)

# Check each metal with the layers up to it joined
counts = []
below = mcon
metals.each do |name, metal, thickness, via|
  connect(below, via) if via
  connect(via || below, metal)
  side = perimeter_only(metal, thickness)
  bare = antenna_check(gate, side, 400.0, drain)
  joined = antenna_check(gate, side, 2600.0, [drain, 400.0])
  bare.output("#{name} bare", "#{name}: side area over 400 times the gate area, no diffusion joined")
  joined.output("#{name} joined", "#{name}: side area over (2600 + 400 A) times the gate area, A um2 of diffusion joined")
  counts << [name, bare.count, joined.count, bare.data.bbox.to_dtype(dbu), joined.data.bbox.to_dtype(dbu)]
  below = metal
end

# Write the summary
File.open($summary, "w") do |file|
  file.puts "gds_antenna: #{$input} cell #{$topcell}"
  counts.each do |name, bare, joined, bare_box, joined_box|
    file.puts "gds_antenna: #{name}: #{bare} shapes over the limit with no diffusion joined#{bare > 0 ? " (within #{bare_box} um)" : ""}, #{joined} over it with diffusion joined#{joined > 0 ? " (within #{joined_box} um)" : ""}"
  end
  total = counts.map { |c| c[1] + c[2] }.sum
  file.puts "gds_antenna: #{total} shapes over their limit"
end
