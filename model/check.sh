#!/bin/sh
# usage: check.sh NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error that the variant must report
name=$1
source=$2
expect=$3
shift 3
: "${MODEL_DIR:?}" "${RUMUR:=rumur}" "${MODEL_THREADS:=2}" "${MODEL_LIMIT:=300}"

command -v "$RUMUR" > /dev/null || { echo "model: $RUMUR not found (Debian package rumur)"; exit 1; }
mkdir -p "$MODEL_DIR"
model=$MODEL_DIR/$name.m
cp "model/$source.m" "$model" || exit 1

# an override that matches no constant fails, so that no run checks the wrong model
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$model" || { echo "model: $name: no constant $constant"; exit 1; }
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
done

"$RUMUR" --value-type int32_t --deadlock-detection stuttering --threads "$MODEL_THREADS" \
  --output "$MODEL_DIR/$name.c" "$model" > "$MODEL_DIR/$name.rumur.log" 2>&1 \
  || { echo "model: $name: rumur failed"; cat "$MODEL_DIR/$name.rumur.log"; exit 1; }
gcc -O2 -mcx16 -o "$MODEL_DIR/$name" "$MODEL_DIR/$name.c" -lpthread \
  || { echo "model: $name: compile failed"; exit 1; }

start=$(date +%s)
timeout "$MODEL_LIMIT" "$MODEL_DIR/$name" > "$MODEL_DIR/$name.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$MODEL_DIR/$name.log" | awk '{print $1}')

if [ $code -eq 124 ]; then
  echo "model: $name: FAIL, did not finish in $MODEL_LIMIT s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $code -eq 0 ] && grep -q "No error found" "$MODEL_DIR/$name.log"; then
    echo "model: $name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "model: $name: FAIL, see $MODEL_DIR/$name.log"
  grep -A2 "error trace for the error" "$MODEL_DIR/$name.log" | tail -1
  exit 1
fi
if grep -q "$expect" "$MODEL_DIR/$name.log"; then
  echo "model: $name: counterexample reproduced ($expect), $seconds s"
  exit 0
fi
echo "model: $name: FAIL, expected the counterexample '$expect'"
exit 1
