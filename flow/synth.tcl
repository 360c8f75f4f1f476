yosys -import

set top $::env(TOP)
set build $::env(BUILD)

# LIBRARIES
# ABC fails on gzipped Liberty, so those views are unpacked under build.
set liberty_files {}
foreach lib $::env(SYNTH_LIBS) {
  set name [file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $build/lib/$name
    set lib $build/lib/$name
  }
  lappend liberty_files $lib
  read_liberty -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# ELABORATION
# The concurrent assertions are for simulation, and read_slang cannot elaborate them.
read_slang --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Registers keep the names and state codes of the RTL, so that each flop pairs with its
# register in the proofs against the RTL, and an unused state code recovers as in the RTL.
# Recoded one-hot, the AHB phase had no row for the all-zero code and stayed there through
# reset (run T4). Arrays become registers word for word before a memory pass can widen them
# (opt_mem_widen joins the eight holdoff counters into one word). The keep mark then stops
# opt_merge from joining equal flops (a Gray pointer's top bit and its binary twin). Flops
# that are constant or unread are still removed.
yosys proc
flatten
memory_collect
memory_map
setattr -set keep 1 {t:$*ff*}
synth -top $top -flatten -noabc -nofsm -run coarse:
opt_clean -purge
splitnets

# Flops take the names of their registers, which reports and scan chains then show.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use
opt -purge

# LOGIC MAPPING
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD)"
close $file
abc {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(ABC_DELAY)
opt_clean -purge

# TIES AND PORT BUFFERS
setundef -zero
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(PORT_BUFFER)
opt_clean -purge

check -assert
tee -o $build/1_synth.stat stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
