#!/bin/sh
# usage: scripts/run_models.sh [--planted] [model directory]
# MODEL_FAULTS names another list of planted faults
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
planted=false
if [ "${1:-}" = --planted ]; then
  planted=true
  shift
fi
models=${1:-$root/model}
out=$root/build/model
mkdir -p "$out"

# build and run one verifier, leaving its log in $base.log and its exit status in $status
verify() {
  source=$1
  base=$2
  threads=$3
  rumur --threads "$threads" --deadlock-detection off --output "$base.c" "$source" || return 1
  cc -O2 -mcx16 -pthread -o "$base" "$base.c" || return 1

  status=0
  timeout 300 "$base" > "$base.log" 2>&1 < /dev/null || status=$?
}

# both models; the verifier exits non-zero on any error, an unreached cover included
if [ "$planted" = false ]; then
  for name in protocol pipeline; do
    verify "$models/$name.m" "$out/$name" 2
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
      grep -A 3 "error trace for\|^Status" "$out/$name.log" || true
      if [ "$status" -eq 124 ]; then
        echo "$name: FAIL, over five minutes"
      else
        echo "$name: FAIL, see $out/$name.log"
      fi
      exit 1
    fi
    grep "states, .* rules fired" "$out/$name.log" | sed "s/^[[:space:]]*/$name: /"
  done
  exit 0
fi

# planted faults, run on one thread so that the first error found is the same in every run
faults=${MODEL_FAULTS:-$root/tests/cases/model_faults.txt}
failed=0
count=0
fault=
while read -r key value <&3; do
  case $key in
    ''|'#'*) continue ;;
    fault) fault=$value model= edit= ;;
    model) model=$value ;;
    edit) edit=$value ;;
    error) expected=$value ;;
    *) echo "$faults: unknown line '$key $value'"; exit 1 ;;
  esac
  [ "$key" = error ] || continue
  if [ -z "$fault" ] || [ -z "$model" ] || [ -z "$edit" ]; then
    echo "$faults: incomplete fault before '$expected'"
    exit 1
  fi
  count=$((count + 1))
  name=$fault
  fault=

  dir=$out/planted/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  sed -e "$edit" "$models/$model.m" > "$dir/$model.m"
  if cmp -s "$models/$model.m" "$dir/$model.m"; then
    echo "$name: FAIL, the edit does not change $model.m"
    failed=1
    continue
  fi
  if ! verify "$dir/$model.m" "$dir/$model" 1; then
    echo "$name: FAIL, $model.m does not build with the edit"
    failed=1
    continue
  fi

  reported=$(sed -n '/error trace for the error:/{n;n;s/^[[:space:]]*//;p;q;}' "$dir/$model.log")
  states=$(sed -n 's/^[[:space:]]*\([0-9]* states\), .* in \(.*\)\.$/\1 in \2/p' "$dir/$model.log")
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, over five minutes"
    failed=1
  elif [ -z "$reported" ]; then
    echo "$name: FAIL, $model reports no error trace ($states)"
    failed=1
  elif [ "$reported" != "$expected" ]; then
    echo "$name: FAIL, $model reports '$reported', not '$expected'"
    failed=1
  else
    echo "$name: caught by $model, $reported ($states)"
  fi
done 3< "$faults"

if [ -n "$fault" ]; then
  echo "$faults: fault $fault has no error line"
  exit 1
fi

if [ "$count" -eq 0 ]; then
  echo "$faults: no faults"
  exit 1
fi
exit "$failed"
