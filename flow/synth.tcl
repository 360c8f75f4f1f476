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
synth -top $top -flatten -noabc
opt_clean -purge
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
