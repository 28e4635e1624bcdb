import struct

from .walker import MESSAGE_HEADER, PACKET_HEADER

MAX_PAYLOAD = 1472          # 1500-byte IPv4 MTU less IP and UDP headers


def null_pattern(item):
    bits = 8 * item.width
    value = {1: (1 << bits) - 1, 2: 1 << (bits - 1), 3: (1 << (bits - 1)) - 1}[item.null]
    order = "big" if item.big_endian else "little"
    return value.to_bytes(item.width, order)


def fields_by_source(template):
    sources = {}
    for item in template.root_fields:
        sources.setdefault(0, []).append(item)
    for group, _ in template.walk_order():
        for item in group.fields:
            sources.setdefault(item.source, []).append(item)
    return sources


def random_block(rng, length, fields, null_rate):
    block = bytearray(rng.randbytes(length))
    for item in fields:
        if item.null and rng.random() < null_rate and item.offset + item.width <= length:
            block[item.offset:item.offset + item.width] = null_pattern(item)
    return bytes(block)


def group_header(group, length, count):
    header = bytearray(group.header_length)
    header[group.length_offset:group.length_offset + group.length_width] = length.to_bytes(group.length_width, "little")
    header[group.count_offset:group.count_offset + group.count_width] = count.to_bytes(group.count_width, "little")
    return bytes(header)


class MessageBuilder:
    """Random messages of one template, with every size under the caller's control."""

    def __init__(self, template, rng, null_rate=0.1):
        self.template = template
        self.rng = rng
        self.null_rate = null_rate
        self.sources = fields_by_source(template)

    def count(self, group, depth):
        low, high = group.counts
        return self.rng.randint(low, high)

    def block_length(self, group, depth):
        return group.block

    def groups(self, groups, depth):
        body = bytearray()
        for group in groups:
            count = self.count(group, depth)
            length = self.block_length(group, depth)
            body += group_header(group, length, count)
            for _ in range(count):
                body += random_block(self.rng, length, self.sources.get(depth, []), self.null_rate)
                body += self.groups(group.groups, depth + 1)
        return body

    def message(self, root_length=None, tail=b"", size=None, schema=None, version=0, template_id=None):
        template = self.template
        root_length = template.root_length if root_length is None else root_length
        body = random_block(self.rng, root_length, self.sources.get(0, []), self.null_rate)
        body += self.groups(template.groups, 1) + tail
        total = MESSAGE_HEADER + len(body)
        header = struct.pack("<HHHHH", total if size is None else size, root_length,
                             template.id if template_id is None else template_id,
                             template.schema if schema is None else schema, version)
        return header + bytes(body)


class FixedBuilder(MessageBuilder):
    """Messages with given counts per depth, for line-rate and degenerate streams."""

    def __init__(self, template, rng, counts, null_rate=0.0):
        super().__init__(template, rng, null_rate)
        self.counts = counts

    def count(self, group, depth):
        return self.counts[depth - 1]


def raw_message(template_id, schema, body, root_length=0, size=None, version=0):
    total = MESSAGE_HEADER + len(body)
    return struct.pack("<HHHHH", total if size is None else size, root_length, template_id, schema, version) + body


def packet(sequence, messages, sending_time=0):
    return struct.pack("<IQ", sequence & 0xFFFFFFFF, sending_time & ((1 << 64) - 1)) + b"".join(messages)


def fill(sequence, make_message, limit=MAX_PAYLOAD, most=None, sending_time=0):
    """A packet with as many messages from make_message as fit in limit bytes."""
    messages = []
    used = PACKET_HEADER
    while most is None or len(messages) < most:
        message = make_message()
        if used + len(message) > limit:
            break
        messages.append(message)
        used += len(message)
    return packet(sequence, messages, sending_time)


class InstrumentBuilder(MessageBuilder):
    """Random messages whose marked fields carry an instrument number drawn from a pool, written at the
    field's width and byte order, so the field normalizes to the number. None in the pool writes the
    field's null value. Every marked field of one block carries the same number."""

    def __init__(self, template, rng, pool, counts=None, null_rate=0.0):
        super().__init__(template, rng, null_rate)
        self.pool = list(pool)
        self.counts = counts
        self.drawn = []

    def count(self, group, depth):
        return super().count(group, depth) if self.counts is None else self.counts[depth - 1]

    def marked(self, groups, depth):
        """Marked fields of every leaf below these groups that lie in a block at this depth."""
        found = []
        for group in groups:
            found += [item for item in group.fields if item.instrument and item.source == depth]
            found += self.marked(group.groups, depth)
        return found

    def stamp(self, block, fields):
        number = self.rng.choice(self.pool)
        self.drawn.append(number)
        for item in fields:
            if item.offset + item.width > len(block):
                continue
            if number is None:
                value = null_pattern(item) if item.null else bytes([0xFF] * item.width)
            else:
                value = (number & ((1 << 8 * item.width) - 1)).to_bytes(item.width, "big" if item.big_endian else "little")
            block[item.offset:item.offset + item.width] = value
        return bytes(block)

    def groups(self, groups, depth):
        body = bytearray()
        for group in groups:
            count = self.count(group, depth)
            length = self.block_length(group, depth)
            fields = self.marked([group], depth)
            body += group_header(group, length, count)
            for _ in range(count):
                block = bytearray(random_block(self.rng, length, self.sources.get(depth, []), self.null_rate))
                body += self.stamp(block, fields) if fields else bytes(block)
                body += self.groups(group.groups, depth + 1)
        return body

    def message(self, root_length=None):
        template = self.template
        root_length = template.root_length if root_length is None else root_length
        root = bytearray(random_block(self.rng, root_length, self.sources.get(0, []), self.null_rate))
        fields = [item for item in template.root_fields if item.instrument] + self.marked(template.groups, 0)
        body = (self.stamp(root, fields) if fields else bytes(root)) + self.groups(template.groups, 1)
        header = struct.pack("<HHHHH", MESSAGE_HEADER + len(body), root_length, template.id, template.schema, 0)
        return header + body
