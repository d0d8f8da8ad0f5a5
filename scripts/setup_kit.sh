#!/bin/bash
# Lays out build/kit/ from the installed ASAP7 platform. fakeram_256x128 is
# withdrawn in this release, so it is left out of every macro list and gets
# no link, and nothing can instantiate or place it.
set -euo pipefail

withdrawn="fakeram_256x128"
platform="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
kit="${1:-build/kit}"

for dir in "$platform/lef" "$platform/lib/NLDM" "$platform/gds"; do
  [ -d "$dir" ] || { echo "setup_kit: missing $dir" >&2; exit 1; }
done

rm -rf "$kit"
mkdir -p "$kit/lef" "$kit/lib" "$kit/gds" "$kit/macros"

# technology and cells
ln -s "$platform/lef/asap7_tech_1x_201209.lef" "$kit/lef/tech.lef"
for vt in L R SL; do
  ln -s "$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef" "$kit/lef/cells_${vt}.lef"
  ln -s "$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds" "$kit/gds/cells_${vt}.gds"
done

# tracks and layer resistance of the platform
ln -s "$platform/openRoad/make_tracks.tcl" "$kit/tracks.tcl"
ln -s "$platform/setRC.tcl" "$kit/layer_rc.tcl"

# Liberty by corner; yosys-abc reads no gzip, so those are unpacked here
for corner in SS TT FF; do
  list="$kit/lib_${corner}.txt"
  : > "$list"
  for vt in LVT RVT SLVT; do
    for file in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*; do
      case "$file" in *_250407.lib.gz) continue ;; esac
      name=$(basename "$file" .gz)
      if [ "${file%.gz}" != "$file" ]; then
        gzip -dc "$file" > "$kit/lib/$name"
      else
        ln -s "$file" "$kit/lib/$name"
      fi
      echo "$kit/lib/$name" >> "$list"
    done
  done
done

# macros
: > "$kit/macros.txt"
for lef in "$platform"/lef/fakeram*.lef "$platform"/lef/fakeregfile*.lef; do
  name=$(basename "$lef" .lef)
  [ "$name" = "$withdrawn" ] && continue
  ln -s "$lef" "$kit/macros/$name.lef"
  if [ -f "$platform/lib/NLDM/$name.lib" ]; then
    ln -s "$platform/lib/NLDM/$name.lib" "$kit/macros/$name.lib"
    # OpenSTA takes a library name once, so the second corner reads a renamed copy
    sed "1,20s/^library *( *$name *)/library (${name}_fast)/" "$platform/lib/NLDM/$name.lib" > "$kit/macros/$name.fast.lib"
  fi
  echo "$name" >> "$kit/macros.txt"
done

if grep -qx "$withdrawn" "$kit/macros.txt" || ls "$kit/macros" | grep -q "^$withdrawn\."; then
  echo "setup_kit: $withdrawn is still listed" >&2
  exit 1
fi
echo "setup_kit: $(wc -l < "$kit/macros.txt") macros in $kit, $withdrawn withdrawn"
