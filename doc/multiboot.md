# Multiboot flash

One SPI flash holds both images. The upgrade image is the primary at address 0, which the ECP5
loads at power-up. The shipping image is the golden image at 4 MB, and a jump command in the last
256 bytes of the flash points to it. When the primary fails to configure, the device reads the jump
command and loads the shipping image instead, so the board always comes up with one of the two.

You build the flash image with `make multiboot` after `make pnr-ship pnr-upgrade`. It runs
`flow/multiboot.sh` on the first (committed) seed of each image and routes no seed again. The script
takes a seed only when it finished place and route and its summary meets every clock, the hand-off
bound and hold, and it stops without a flash image when either committed seed misses. It then packs
both routed configurations into uncompressed bitstreams with `ecppack` and assembles them with
`ecpmulti`. Bitstreams and flash images are build products and are never committed.

## Layout

The layout below was read from the flash image packed from the shipping and upgrade images of
commit `01ba020`, seed 1 (run record "Upgrade image with every unit, commit 01ba020, and the
multiboot flash image"). The release run of `a833e6e` built the flash image again from seed 1 of
both images, each of which meets every clock, with the same image sizes and addresses (run record
"Release 1.0"). The release-1.1 run of `768995b` built it from seed 1 of both images of closure
round 8, each meeting every clock, without routing any seed again: the same sizes and addresses,
16,777,018 bytes in all (run record "Release 1.1, run on 768995b"). The upgrade image in it is the
13-input image with the low-threshold bit; the shipping image has the function of release 1.0.
The release 1.2 run of `312a8c6` and the release 1.2.1 run of `bd99dfa` built no flash image,
because `make multiboot` takes only committed seeds that meet every clock. The release 1.2.2 run
of `d749d31` built it from seed 1 of both images, each meeting every clock: upgrade bitstream
2,187,341 bytes, shipping 2,140,981, at the same addresses, 16,777,018 bytes in all (run record
"Release 1.2.2, run on d749d31"). It is the latest flash.

| address | contents | bytes | next image on PROGRAMN (BOOTADDR) |
|---|---|---|---|
| 0x000000 | 256 bytes of 0xFF, then the upgrade image (primary) | 2,185,023 | 0x400000 |
| 0x400000 | 256 bytes of 0xFF, then the shipping image (golden) | 2,138,663 | 0x800000 |
| 0x800000 | 256 bytes of 0xFF, then the shipping image again | 2,138,663 | 0x000000 |
| 0xFFFF00 | jump command: preamble, control register 0 cleared, jump with SPI read (0x03) to 0x400000 | 58 | |

Every other byte is 0xFF (erased). The flash must hold 128 Mbit (16 MB), because of the copy at
8 MB. `ecpmulti` of this Trellis version stops with `std::out_of_range` when it gets a single
input, and it wants the golden address below the others, so the shipping image is given once more
as the second input at 8 MB. A flash of 64 Mbit would hold the primary, the golden image and the
jump command without that copy.

`ecpmulti` rewrites each image with multiboot enabled (bit 20 of control register 0) and with the
address of the next image in its BOOTADDR field, so the three images form a chain 0, 4 MB, 8 MB
and back to 0. The device idcode of every image must be the same, and `ecpmulti` checks it
(0x41113043, LFE5U-85F).

## Boot

| event | what the device loads |
|---|---|
| power-up | the image at 0 (upgrade) |
| the image at 0 fails to configure: bitstream CRC error, idcode mismatch, no preamble | the jump command at the top of the flash, then the image at 4 MB (shipping) |
| a PROGRAMN pulse or a JTAG REFRESH while an image runs | the next image of its chain: after the upgrade the shipping image at 4 MB, after that the copy at 8 MB, then the upgrade again |

The fallback rule is the dual-boot mode of the "ECP5 and ECP5-5G sysCONFIG Usage Guide": the
primary pattern at address 0, the golden pattern located by a jump table near the top of the flash,
and a fallback to it on a configuration error. The jump
command at 0xFFFF00 and the BOOTADDR chain were read from the packed image above, and the order of
the chain is the one Trellis documents for `ecpmulti` (the change that added the jump table). The
guide itself was not available here, so the rule is taken as described and was not checked on a
device.

The fallback covers configuration errors only. An upgrade image that configures but does not work
(for example one that misses timing) keeps running, and you restore the shipping image by
rewriting address 0 or with a PROGRAMN pulse, which loads the next image of the chain.

The board must strap the ECP5 for master SPI configuration, and the flash must accept the 0x03
read command that the bitstreams and the jump use. Neither image sets a master clock frequency, so
the device reads the flash at its default configuration clock. At the 2.4 MHz default (A) a
2.19 MB image takes about 7.3 s, and a fallback about 14.4 s in total. `ecppack --freq` raises the
clock, and `ecpmulti` keeps the setting (seen on a copy of the shipping image packed with
`--freq 38.8`), but the flash part and its read frequency are not chosen yet, so the flow keeps the
default. Compression cannot be used, because `ecpmulti` writes the images uncompressed.

## What was tried

The flash image was packed and its layout read back: the three bitstream headers at 0, 4 MB and
8 MB, the BOOTADDR of each image by `ecpunpack`, and the jump command. Seed 1 of both images meets
every clock (README, status), and no board boot was tried: there is no board, so neither the power-up
boot, the fallback nor the PROGRAMN chain has run on a device.
