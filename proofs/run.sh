#!/usr/bin/env bash
# Formal proofs for the surviving mutants: one result line per proof folder.
# Usage: proofs/run.sh [FOLDER...]   (default: every proofs/m*/)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${PROOF_BUILD:-$root/build/proofs}
limit=${PROOF_TIMEOUT:-1800}

folders=("$@")
if [ ${#folders[@]} -eq 0 ]; then
  folders=("$root"/proofs/m*/)
fi

mkdir -p "$build"
results=$build/results.txt
: >"$results"
failed=0

for tool in yosys sby yosys-smtbmc yosys-abc yices-smt2 python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "proofs: $tool not found" | tee -a "$results"
    exit 1
  fi
done

for folder in "${folders[@]}"; do
  folder=$(cd "$folder" && pwd)
  name=$(basename "$folder")
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp "$folder"/* "$work"/
  ln -s "$root/rtl" "$work/rtl"
  ln -s "$root/tb" "$work/tb"
  ln -s "$root/proofs/lib" "$work/lib"
  problem=""

  # Mutated copy: every module renamed gate_*, then the mutation applied to one file
  if [ -f "$folder/mutation.sed" ]; then
    target=$(sed -n 's/^# file: //p' "$folder/mutation.sed")
    mkdir "$work/gate"
    cp "$root"/rtl/*.sv "$work/gate/"
    sed -i -E 's/\bmaia_/gate_maia_/g' "$work"/gate/*.sv
    if [ -z "$target" ] || [ ! -f "$work/gate/$target" ]; then
      problem="no target file in mutation.sed"
    else
      cp "$work/gate/$target" "$work/unmutated.sv"
      sed -i -f "$folder/mutation.sed" "$work/gate/$target"
      if diff -u "$work/unmutated.sv" "$work/gate/$target" >"$work/mutation.diff"; then
        problem="mutation.sed changed nothing"
      fi
    fi
  fi

  # Register pairs of the two instances: scope has a line "MODULE [STEM]" for
  # each miter, giving STEM_start.svh and STEM_state.svh (start.svh and
  # state.svh without a stem), with the registers in STEM_differs exempt
  if [ -z "$problem" ] && [ -f "$folder/scope" ]; then
    while read -r module stem; do
      [ -n "$module" ] || continue
      prefix=${stem:+${stem}_}
      options=(--prefix "$prefix")
      [ -f "$folder/${prefix}differs" ] && options+=(--differs "${prefix}differs")
      if ! (cd "$work" && python3 lib/state_pairs.py --top "$module" "${options[@]}" \
            lib/icg_model.sv tb/models/*.sv rtl/*.sv) >>"$work/state_pairs.log" 2>&1; then
        problem="state_pairs failed, see $work/state_pairs.log"
      fi
    done <"$folder/scope"
  fi

  jobs=("$folder"/*.sby)
  [ -z "$problem" ] && [ ! -f "${jobs[0]}" ] && problem="no .sby job"

  summary=""
  verdict=PASS
  if [ -n "$problem" ]; then
    verdict=ERROR
    summary=$problem
  else
    for job in "${jobs[@]}"; do
      task=$(basename "$job" .sby)
      start=$(date +%s)
      (cd "$work" && timeout "$limit" sby -f "$task.sby") >"$work/$task.log" 2>&1
      status=$?
      seconds=$(( $(date +%s) - start ))
      outcome=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$work/$task.log" | tail -n 1)
      if [ "$status" -eq 124 ]; then
        outcome=TIMEOUT
      elif [ -z "$outcome" ]; then
        outcome=NO_RESULT
      fi
      summary="$summary $task $outcome ${seconds}s;"
      [ "$outcome" = PASS ] || verdict=FAIL
    done
  fi

  line="$name $verdict:${summary%;}"
  echo "$line" | tee -a "$results"
  [ "$verdict" = PASS ] || failed=1
done

exit $failed
