#!/usr/bin/env bash
# Flat timing in every corner and mode

set -u -o pipefail

# Read settings
# FLAT_OUT sets the output folder and FLAT_JOBS the sessions run at once. Extra arguments go to every
# session, for example -tile_parasitics build/signoff/xte_tile/parasitics.
out=${FLAT_OUT:-build/flat}
parallel=${FLAT_JOBS:-1}
mkdir -p "$out"

run_session() {
  local corner=$1 mode=$2
  shift 2
  local folder=$out/${corner}_$mode
  rm -rf "$folder" && mkdir -p "$folder"

  # Refuse to start short of memory
  # A flat session holds about 7 GB.
  local free_gb
  free_gb=$(free -g | awk '/^Mem:/ {print $7}')
  if (( free_gb < 10 )); then
    echo "flat: $corner $mode FAILED, only $free_gb GB free and 10 GB needed"
    return
  fi

  echo "flat: starting $corner $mode"
  if scripts/flat_timing.tcl -corner "$corner" -mode "$mode" -out "$folder" "$@" > "$folder/session.log" 2>&1; then
    echo "flat: $corner $mode done"
  else
    echo "flat: $corner $mode FAILED, see $folder/session.log"
    rm -f "$folder/result.tsv"
  fi
}

# Run the sessions, one corner and one mode each
for corner in SS FF; do
  for mode in func shift; do
    while (( $(jobs -rp | wc -l) >= parallel )); do
      wait -n
    done
    run_session "$corner" "$mode" "$@" &
  done
done
wait

# Write the summary
# A session that left no result is marked FAILED and fails the run.
summary=$out/summary.txt
status=0
format='%-6s %-6s %9s %9s %9s %9s %9s %8s %7s %7s %9s\n'
{
  printf "$format" corner mode "setup WNS" "setup TNS" "hold WNS" "hold TNS" violating crossing across inside unclocked
  for corner in SS FF; do
    for mode in func shift; do
      result=$out/${corner}_$mode/result.tsv
      if [[ ! -s $result ]]; then
        printf '%-6s %-6s %9s\n' "$corner" "$mode" FAILED
        status=1
        continue
      fi
      IFS=$'\t' read -r _ _ check wns tns violating crossing worst unclocked across inside _ < "$result"
      if [[ $check == setup ]]; then
        printf "$format" "$corner" "$mode" "$wns" "$tns" - - "$violating" "$crossing/$worst" "$across" "$inside" "$unclocked"
      else
        printf "$format" "$corner" "$mode" - - "$wns" "$tns" "$violating" "$crossing/$worst" "$across" "$inside" "$unclocked"
      fi
    done
  done
  echo "Times in ps. Setup is checked at SS and hold at FF. Crossing counts the worst endpoints whose"
  echo "path runs across a tile boundary. Across and inside give the worst slack of a path across a tile"
  echo "boundary and of one inside a tile. Unclocked counts the registers that no clock reaches."
  for corner in SS FF; do
    table=$out/${corner}_shift/scan_en.tsv
    if [[ ! -s $out/${corner}_shift/result.tsv ]]; then
      continue
    elif [[ ! -s $table ]]; then
      echo "scan_en at $corner: FAILED, no paths from scan_en reported"
      status=1
      continue
    fi
    while IFS=$'\t' read -r _ check edge slack margin end; do
      if [[ $check == setup ]]; then
        printf 'scan_en %s at %s: setup slack %.1f to %s, must reach its pin %.1f before the clk edge\n' \
          "$edge" "$corner" "$slack" "$end" "$margin"
      else
        printf 'scan_en %s at %s: hold slack %.1f to %s, may change at its pin %.1f after the clk edge\n' \
          "$edge" "$corner" "$slack" "$end" "$margin"
      fi
    done < "$table"
  done
  for result in "$out"/*_*/result.tsv; do
    [[ -s $result ]] || continue
    IFS=$'\t' read -r corner mode _ _ _ _ _ _ _ _ _ top_spef tile_spef < "$result"
    echo "Parasitics read at $corner: $top_spef (top), $tile_spef (each tile)"
  done | sort -u
} > "$summary"
cat "$summary"
exit $status
