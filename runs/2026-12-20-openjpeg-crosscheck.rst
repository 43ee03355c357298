OpenJPEG cross-check of the model
=================================

The error-free path of the model was checked against OpenJPEG 2.5.3 from
Debian (``libopenjp2-tools``) in both directions, with
``make codec-crosscheck`` (``model/tools/opj_crosscheck.sh``). Images: the six
generated cases in ``tests/cases`` and three 1536 x 1536 scenes from
``codec_scene_pgm`` (seeds 21 to 23).

Commands per image::

    codec_encode in.pgm m.j2k
    opj_decompress -i m.j2k -o m.opj.pgm
    opj_compress -i in.pgm -o o.j2k -n 4 -b 64,64 -t 256,256 -M 53 -SOP -EPH -GuardBits 1
    codec_decode --any-encoder o.j2k o.pgm
    opj_compress ... (without -GuardBits, so two guard bits)
    codec_decode o.j2k o.pgm   (strict profile check, must exit 3)

Result: 9 images, 0 failures. Every model codestream decodes bit-exactly in
``opj_decompress``. With ``-GuardBits 1`` the OpenJPEG codestream is the
model's byte for byte apart from a 39-byte COM segment after QCD, and it
decodes bit-exactly in the model. With OpenJPEG's default of two guard bits
the model also decodes it exactly when the profile check is relaxed. The
strict check reports the COM segment as one header error and one resync with
no tile damaged, which is the receiver's rule for a non-profile main header.

The script fails with a clear message when an OpenJPEG tool is missing.
