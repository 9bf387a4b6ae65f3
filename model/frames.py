from dataclasses import dataclass, field

import bfp

ETHERTYPE_ECPRI = 0xAEFE
TPID_VLAN = 0x8100
ECPRI_REVISION = 1
MESSAGE_IQ = 0
MESSAGE_RTC = 2
SECTION_TYPE_1 = 1
ETHERNET_MINIMUM = 60


@dataclass
class USection:
    section_id: int
    start_prb: int
    num_prb: int
    ud_iq_width: int
    ud_comp_meth: int
    prbs: list = field(default_factory=list)
    rb: int = 0
    sym_inc: int = 0


@dataclass
class CSection:
    section_id: int
    start_prb: int
    num_prb: int
    re_mask: int
    num_symbol: int
    beam_id: int = 0
    ef: int = 0
    rb: int = 0
    sym_inc: int = 0


@dataclass
class Message:
    kind: str
    rtcid: int = 0
    seqid: int = 0
    frame_id: int = 0
    subframe_id: int = 0
    slot_id: int = 0
    symbol_id: int = 0
    data_direction: int = 1
    payload_version: int = 1
    filter_index: int = 0
    sections: list = field(default_factory=list)
    section_type: int = SECTION_TYPE_1
    ud_comp_hdr: int = 0
    status: str = "ok"

    @property
    def symbol(self):
        return (self.frame_id << 16) | (self.subframe_id << 12) | (self.slot_id << 6) | self.symbol_id


def _time_bytes(message):
    return bytes([
        (message.data_direction << 7) | (message.payload_version << 4) | message.filter_index,
        message.frame_id,
        (message.subframe_id << 4) | (message.slot_id >> 2),
        ((message.slot_id & 3) << 6) | message.symbol_id,
    ])


def _section_id_bytes(section, start_prb):
    return bytes([
        section.section_id >> 4,
        ((section.section_id & 0xF) << 4) | (section.rb << 3) | (section.sym_inc << 2) | (start_prb >> 8),
        start_prb & 0xFF,
        section.num_prb,
    ])


def build(message, source=b"\x02\x00\x00\x00\x00\x01", destination=b"\x02\x00\x00\x00\x00\x02",
          vlan=None, payload_extra=0):
    if message.kind == "uplane":
        body = _time_bytes(message)
        for section in message.sections:
            body += _section_id_bytes(section, section.start_prb)
            body += bytes([((section.ud_iq_width & 0xF) << 4) | section.ud_comp_meth, 0])
            width = bfp.mantissa_width(section.ud_iq_width, section.ud_comp_meth)
            for exponent, mantissas in section.prbs:
                body += bfp.pack_prb(mantissas, exponent, width, section.ud_comp_meth)
        message_type = MESSAGE_IQ
    else:
        body = _time_bytes(message)
        body += bytes([len(message.sections), message.section_type, message.ud_comp_hdr, 0])
        for section in message.sections:
            body += _section_id_bytes(section, section.start_prb)
            body += bytes([section.re_mask >> 4, ((section.re_mask & 0xF) << 4) | section.num_symbol])
            body += bytes([(section.ef << 7) | (section.beam_id >> 8), section.beam_id & 0xFF])
        message_type = MESSAGE_RTC
    payload = message.rtcid.to_bytes(2, "big") + message.seqid.to_bytes(2, "big") + body
    ecpri = bytes([ECPRI_REVISION << 4, message_type]) + (len(payload) + payload_extra).to_bytes(2, "big")
    header = destination + source
    if vlan is not None:
        header += TPID_VLAN.to_bytes(2, "big") + vlan.to_bytes(2, "big")
    frame = header + ETHERTYPE_ECPRI.to_bytes(2, "big") + ecpri + payload
    if len(frame) < ETHERNET_MINIMUM:
        frame += bytes(ETHERNET_MINIMUM - len(frame))
    return frame


def beats(frame):
    # AXI4-Stream beats (tdata, tkeep, tlast), byte 0 in bits 7:0
    result = []
    for offset in range(0, len(frame), 8):
        chunk = frame[offset:offset + 8]
        tdata = int.from_bytes(chunk, "little")
        tkeep = (1 << len(chunk)) - 1
        result.append((tdata, tkeep, offset + 8 >= len(frame)))
    return result


def _read_time(message, data):
    message.data_direction = data[0] >> 7
    message.payload_version = (data[0] >> 4) & 7
    message.filter_index = data[0] & 0xF
    message.frame_id = data[1]
    message.subframe_id = data[2] >> 4
    message.slot_id = ((data[2] & 0xF) << 2) | (data[3] >> 6)
    message.symbol_id = data[3] & 0x3F


def _read_section_id(data):
    section_id = (data[0] << 4) | (data[1] >> 4)
    rb = (data[1] >> 3) & 1
    sym_inc = (data[1] >> 2) & 1
    start_prb = ((data[1] & 3) << 8) | data[2]
    return section_id, rb, sym_inc, start_prb, data[3]


def parse(frame, num_rb):
    # the message ends where ecpriPayload says, so Ethernet padding is never read as a section
    offset = 12
    if len(frame) >= 16 and int.from_bytes(frame[12:14], "big") == TPID_VLAN:
        offset = 16
    if len(frame) < offset + 10:
        return Message("other")
    if int.from_bytes(frame[offset:offset + 2], "big") != ETHERTYPE_ECPRI:
        return Message("other")
    ecpri = frame[offset + 2:]
    if ecpri[0] >> 4 != ECPRI_REVISION or ecpri[0] & 1:
        return Message("other")
    kinds = {MESSAGE_IQ: "uplane", MESSAGE_RTC: "cplane"}
    if ecpri[1] not in kinds:
        return Message("other")
    message = Message(kinds[ecpri[1]])
    message.rtcid = int.from_bytes(ecpri[4:6], "big")
    message.seqid = int.from_bytes(ecpri[6:8], "big")
    payload_end = 4 + int.from_bytes(ecpri[2:4], "big")
    body = ecpri[8:min(payload_end, len(ecpri))]
    if payload_end > len(ecpri):
        message.status = "errored"
    if message.kind == "uplane":
        _parse_uplane(message, body, num_rb)
    else:
        _parse_cplane(message, body)
    return message


def _parse_uplane(message, body, num_rb):
    if len(body) < 4:
        message.status = "errored"
        return
    _read_time(message, body)
    position = 4
    while position < len(body):
        if position + 6 > len(body):
            message.status = "errored"
            return
        section_id, rb, sym_inc, start_prb, num_prb = _read_section_id(body[position:])
        ud_comp_hdr = body[position + 4]
        position += 6
        section = USection(section_id, start_prb, num_prb, ud_comp_hdr >> 4, ud_comp_hdr & 0xF,
                           rb=rb, sym_inc=sym_inc)
        if section.ud_comp_meth not in (0, 1) or sym_inc:
            message.status = "errored"
            return
        message.sections.append(section)
        count = num_prb if num_prb else num_rb
        width = bfp.mantissa_width(section.ud_iq_width, section.ud_comp_meth)
        size = bfp.prb_bytes(width, section.ud_comp_meth)
        for _ in range(count):
            if position + size > len(body):
                message.status = "errored"
                return
            section.prbs.append(bfp.unpack_prb(body[position:position + size], width, section.ud_comp_meth))
            position += size


def _parse_cplane(message, body):
    if len(body) < 8:
        message.status = "errored"
        return
    _read_time(message, body)
    message.section_type = body[5]
    message.ud_comp_hdr = body[6]
    if message.section_type != SECTION_TYPE_1:
        message.status = "errored"
        return
    position = 8
    while position < len(body):
        if position + 8 > len(body):
            message.status = "errored"
            return
        section_id, rb, sym_inc, start_prb, num_prb = _read_section_id(body[position:])
        re_mask = (body[position + 4] << 4) | (body[position + 5] >> 4)
        num_symbol = body[position + 5] & 0xF
        ef = body[position + 6] >> 7
        beam_id = ((body[position + 6] & 0x7F) << 8) | body[position + 7]
        if ef:
            message.status = "errored"
            return
        message.sections.append(CSection(section_id, start_prb, num_prb, re_mask, num_symbol,
                                         beam_id, ef, rb, sym_inc))
        position += 8
