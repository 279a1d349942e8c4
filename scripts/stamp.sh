#!/bin/sh
# Rewrite a stage's stamp only when the content of its inputs or settings changed,
# so make redoes a stage on a real change and never on a new date alone
set -eu
stamp=$1
shift
temporary=$stamp.new
mkdir -p "$(dirname "$stamp")"
{
  printf 'settings %s\n' "${STAMP_SETTINGS:-}"
  for file in "$@"; do
    [ -f "$file" ] || { echo "stamp: missing input $file" >&2; exit 1; }
    sha256sum "$file"
  done
} > "$temporary"
if cmp -s "$temporary" "$stamp"; then
  rm -f "$temporary"
else
  mv "$temporary" "$stamp"
fi
