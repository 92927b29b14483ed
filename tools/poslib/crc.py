import binascii
import zlib

FCS32_GOOD = 0xDEBB20E3
FCS16_GOOD = 0xF0B8


_REVERSED_OCTETS = bytes(int(f"{value:08b}"[::-1], 2) for value in range(256))


def _reverse16(value):
    return int(f"{value:016b}"[::-1], 2)


def _reverse32(value):
    return int(f"{value:032b}"[::-1], 2)


# ppp fcs-32 (PPP in HDLC-like Framing, appendix C.3)

def fcs32(data, register=0xFFFFFFFF):
    # zlib keeps the same reflected register but hands it over inverted
    return zlib.crc32(data, register ^ 0xFFFFFFFF) ^ 0xFFFFFFFF


def fcs32_octets(data):
    return (fcs32(data) ^ 0xFFFFFFFF).to_bytes(4, "little")


# ppp fcs-16 (PPP in HDLC-like Framing, appendix C.2)
# The reflected 0x8408 CRC is run through binascii's unreflected 0x1021 engine
# on bit-reversed octets, with the register reversed on the way in and out, so
# that a jumbo frame costs microseconds and not milliseconds.

def fcs16(data, register=0xFFFF):
    mirrored = binascii.crc_hqx(bytes(data).translate(_REVERSED_OCTETS), _reverse16(register))
    return _reverse16(mirrored)


def fcs16_octets(data):
    return (fcs16(data) ^ 0xFFFF).to_bytes(2, "little")


# link crc
# The link CRC is the unreflected 0x04C11DB7 CRC. It is run through zlib's
# reflected engine in the same mirrored way.

def link_crc(data, register=0xFFFFFFFF):
    mirrored = zlib.crc32(bytes(data).translate(_REVERSED_OCTETS), _reverse32(register) ^ 0xFFFFFFFF)
    return _reverse32(mirrored ^ 0xFFFFFFFF)
