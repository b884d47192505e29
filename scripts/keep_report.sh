#!/bin/sh
# keep_report.sh OUT: before a sign-off run empties OUT, copy its finished report out of it.
# The report (report.json), the run's log beside OUT and every text report under 20 MB go to
# KEEP/NAME/STAMP, where NAME is OUT's folder name and STAMP the report's time of writing; layout
# databases, parasitics, netlists and simulation builds are left out. An OUT without report.json
# (never run, or a run that stopped) has nothing finished and passes. A copy that fails stops the
# caller, so no sign-off starts over a report that was not kept.
set -eu
out=${1:?usage: keep_report.sh OUT [KEEP]}
keep=${2:-$(dirname "$out")/reports}
[ -f "$out/report.json" ] || exit 0
name=$(basename "$out")
stamp=$(date -u -r "$out/report.json" +%Y%m%dT%H%M%SZ)
dest=$keep/$name/$stamp
mkdir -p "$dest"
rsync -a --max-size=20M --exclude '*.gds' --exclude '*.odb' --exclude '*.def' --exclude '*.spef' \
  --exclude 'obj*/' --exclude '*.o' --exclude '*.a' --exclude '*.vcd' --exclude '*.fst' \
  --exclude '*.lyrdb' --exclude '*.v' --exclude '*.sv' "$out/" "$dest/"
[ ! -f "$out.log" ] || cp -p "$out.log" "$dest/run.log"
cmp -s "$out/report.json" "$dest/report.json"
echo "kept $out/report.json in $dest"
