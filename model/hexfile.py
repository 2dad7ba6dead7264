from pathlib import Path


def read_words(path):
    """Hex words of a file in the $readmemh style, with // comments and blank lines skipped."""
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def word_hex(value, bits=128):
    return format(value, "0{}x".format(bits // 4))


def bytes_words(data):
    """16-byte words of data, the last one zero-padded."""
    words = []
    for offset in range(0, len(data), 16):
        chunk = data[offset:offset + 16]
        words.append(int.from_bytes(chunk + bytes(16 - len(chunk)), "big"))
    return words


def words_bytes(words, length):
    data = b"".join(word.to_bytes(16, "big") for word in words)
    return data[:length]


def read_gcm_cases(path):
    """Cases of the GCM list: dicts of case, key, iv, aad, plaintext, ciphertext, tag."""
    words = read_words(path)
    cases = []
    position = 0

    def take(count):
        nonlocal position
        chunk = words[position:position + count]
        if len(chunk) != count:
            raise ValueError("{}: list ends inside a case".format(path))
        position += count
        return chunk

    while True:
        (head,) = take(1)
        if head == 0:
            break
        number = head >> 96
        iv_bytes = (head >> 64) & 0xFFFFFFFF
        aad_bytes = (head >> 32) & 0xFFFFFFFF
        text_bytes = head & 0xFFFFFFFF
        key = words_bytes(take(2), 32)
        iv = words_bytes(take(-(-iv_bytes // 16)), iv_bytes)
        aad = words_bytes(take(-(-aad_bytes // 16)), aad_bytes)
        text_words = -(-text_bytes // 16)
        plaintext = words_bytes(take(text_words), text_bytes)
        ciphertext = words_bytes(take(text_words), text_bytes)
        (tag,) = take(1)
        cases.append(dict(case=number, key=key, iv=iv, aad=aad, plaintext=plaintext,
                          ciphertext=ciphertext, tag=tag.to_bytes(16, "big")))
    if position != len(words):
        raise ValueError("{}: words after the end marker".format(path))
    return cases
