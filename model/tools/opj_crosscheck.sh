#!/bin/sh
set -eu

build=${1:-build/model}
work=$build/crosscheck
mkdir -p "$work"

for tool in opj_compress opj_decompress cmp tail; do
    command -v "$tool" >/dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done
for tool in codec_encode codec_decode codec_scene_pgm; do
    [ -x "$build/$tool" ] || { echo "FAIL missing $build/$tool"; exit 1; }
done

# Same pixels, ignoring the PGM header (opj_decompress adds a comment line)
same_pixels() {
    size=$(( $3 * $4 * 2 ))
    tail -c "$size" "$1" > "$work/a.raw"
    tail -c "$size" "$2" > "$work/b.raw"
    cmp -s "$work/a.raw" "$work/b.raw"
}

"$build/codec_scene_pgm" 1536 1536 21 1.0 0.0 "$work/full_nominal.pgm"
"$build/codec_scene_pgm" 1536 1536 22 2.5 0.0 "$work/full_noisy.pgm"
"$build/codec_scene_pgm" 1536 1536 23 1.0 0.6 "$work/full_collimated.pgm"
images="$(ls tests/cases/*.pgm) $work/full_nominal.pgm $work/full_noisy.pgm $work/full_collimated.pgm"

failures=0
checked=0
for image in $images; do
    [ -f "$image" ] || { echo "FAIL missing $image"; exit 1; }
    name=$(basename "$image" .pgm)
    set -- $(head -n 4 "$image" | grep -av '^#' | head -c 40 | tr -s ' \n' '  ')
    width=$2
    height=$3

    # model encoder, OpenJPEG decoder
    r1=ok
    if ! "$build/codec_encode" "$image" "$work/$name.model.j2k" > "$work/$name.log" 2>&1 ||
        ! opj_decompress -i "$work/$name.model.j2k" -o "$work/$name.model.opj.pgm" >> "$work/$name.log" 2>&1; then
        r1=FAILED
    elif ! same_pixels "$image" "$work/$name.model.opj.pgm" "$width" "$height"; then
        r1=MISMATCH
    fi

    # OpenJPEG encoder in the profile, model decoder
    r2=ok
    if ! opj_compress -i "$image" -o "$work/$name.opj.j2k" -n 4 -b 64,64 -t 256,256 -M 53 -SOP -EPH \
            -GuardBits 2 >> "$work/$name.log" 2>&1 ||
        ! "$build/codec_decode" --any-encoder "$work/$name.opj.j2k" "$work/$name.opj.model.pgm" >> "$work/$name.log" 2>&1; then
        r2=FAILED
    elif ! same_pixels "$image" "$work/$name.opj.model.pgm" "$width" "$height"; then
        r2=MISMATCH
    fi

    # the same with one guard bit, outside the profile
    r3=ok
    if ! opj_compress -i "$image" -o "$work/$name.opj2.j2k" -n 4 -b 64,64 -t 256,256 -M 53 -SOP -EPH \
            -GuardBits 1 >> "$work/$name.log" 2>&1 ||
        ! "$build/codec_decode" --any-encoder "$work/$name.opj2.j2k" "$work/$name.opj2.model.pgm" >> "$work/$name.log" 2>&1; then
        r3=FAILED
    elif ! same_pixels "$image" "$work/$name.opj2.model.pgm" "$width" "$height"; then
        r3=MISMATCH
    fi
    for r in "$r1" "$r2" "$r3"; do
        [ "$r" = ok ] || failures=$((failures + 1))
    done

    # the profile check must flag the COM segment that OpenJPEG adds after QCD
    if "$build/codec_decode" "$work/$name.opj.j2k" "$work/$name.strict.pgm" > /dev/null 2>&1; then
        r4=UNNOTICED; failures=$((failures + 1))
    else
        r4=flagged
    fi

    # OpenJPEG's only addition is its COM segment after QCD, so compare the rest
    size_model=$(wc -c < "$work/$name.model.j2k" 2>/dev/null || echo 0)
    size_opj=$(wc -c < "$work/$name.opj.j2k" 2>/dev/null || echo 0)
    skip=$((74 + size_opj - size_model))
    if cmp -s -n 74 "$work/$name.model.j2k" "$work/$name.opj.j2k" &&
        cmp -s -i "74:$skip" "$work/$name.model.j2k" "$work/$name.opj.j2k"; then
        r5="identical but for COM"
    else
        r5=different
    fi
    echo "$name ${width}x$height: model->opj $r1, opj(G=2)->model $r2, opj(G=1)->model $r3, profile check on opj COM $r4, codestreams $r5 ($size_model and $size_opj bytes)"
    checked=$((checked + 1))
done

echo "$checked images, $failures failures"
[ "$checked" -gt 0 ] && [ "$failures" -eq 0 ]
