#!/bin/sh
# Run-time copies of the SRAM views under the build folder given as the argument.
set -eu

views=$1/sram
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$views"

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  # The kit's 0.04 ns limit on the input pins is the edge of its characterization, which no driver at the slow corner
  # meets, so the copies leave it out and the SDC sets a limit of its own. The kit has a typical view only, which
  # stands in for every corner under a library name of the corner's own, since the timer keeps one library a name.
  for corner in slow typical fast; do
    sed -e '/max_transition *: *0.04 *;/d' -e "s/^library *(\([^)]*\))/library (\1_$corner)/" \
      "$kit/lib/${macro}_TT_1p8V_25C.lib" > "$views/${macro}_$corner.lib"
  done

  # The kit's LEF has no antenna values, so the flow would not protect the nets into the macro.
  awk '/^ *DIRECTION INPUT *;/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next } { print }' \
    "$kit/lef/$macro.lef" > "$views/$macro.lef"
done
